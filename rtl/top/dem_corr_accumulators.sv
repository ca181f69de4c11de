// Running accumulators of the 60 elements and the value each one dumps.
// In a counted cycle only the dither-decided element of each lane moves, and
// only when the lane's error is usable, so one adder per lane serves its 15
// elements. The count decision follows
// ch_muted from the tiles, late in the cycle, so the sums run one cycle
// behind on registered operands, and only the dumped value, taken in the read
// cycle, uses the count of its own cycle.
module dem_corr_accumulators (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             count,
  input  logic [47:0]      err,
  input  logic [3:0]       usable0,
  input  logic [3:0]       usable1,
  input  logic [3:0]       dither,
  input  logic [59:0]      sel,
  input  logic [1:0]       read,
  input  logic [1:0]       dump,
  input  logic [1:0][4:0]  slot,
  input  logic [1:0][29:0] slot_hot,
  output logic [1:0][17:0] dump_value
);

  // Operands of the previous cycle
  logic            prior_count;
  logic [47:0]     prior_err;
  logic [3:0]      prior_dither;
  logic [3:0]      prior_usable0;
  logic [3:0]      prior_usable1;
  logic [59:0]     prior_sel;
  logic [1:0]      prior_dump;
  logic [1:0][4:0] prior_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prior_count <= 1'b0;
      prior_dump  <= '0;
    end else begin
      prior_count <= count;
      prior_dump  <= dump;
    end
  end

  always_ff @(posedge clk) begin
    if (count) begin
      prior_err     <= err;
      prior_dither  <= dither;
      prior_usable0 <= usable0;
      prior_usable1 <= usable1;
      prior_sel     <= sel;
    end
  end

  always_ff @(posedge clk) begin
    if (|dump) begin
      prior_slot <= slot;
    end
  end

  // Lane terms, 64 - err for dither 0 and 64 + err for dither 1. The error
  // holds the dither itself, +64 or -64 LSB, and the constant removes it.
  // A lane's error is used only when it is usable for the lane's dither sign,
  // as the observation input has registered with it (usable0, usable1).
  logic signed [17:0] lane_error   [4];
  logic signed [17:0] prior_error  [4];
  logic signed [17:0] lane_term    [4];
  logic signed [17:0] prior_term   [4];
  logic        [3:0]  lane_usable;
  logic        [3:0]  prior_usable;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_error[lane]   = 18'(signed'(err[12*lane +: 12]));
      prior_error[lane]  = 18'(signed'(prior_err[12*lane +: 12]));
      lane_usable[lane]  = dither[lane] ? usable1[lane] : usable0[lane];
      prior_usable[lane] = prior_dither[lane] ? prior_usable1[lane] : prior_usable0[lane];
      if (dither[lane]) begin
        lane_term[lane] = 18'sd64 + lane_error[lane];
      end else begin
        lane_term[lane] = 18'sd64 - lane_error[lane];
      end
      if (prior_dither[lane]) begin
        prior_term[lane] = 18'sd64 + prior_error[lane];
      end else begin
        prior_term[lane] = 18'sd64 - prior_error[lane];
      end
    end
  end

  // Running sums, each holding its value of the previous cycle
  logic signed [17:0] running  [60];
  logic signed [17:0] held     [4];
  logic signed [17:0] lane_sum [4];
  logic        [59:0] moves;
  logic        [59:0] dumped;

  always_comb begin
    for (int k = 0; k < 60; k++) begin
      moves[k]  = prior_count && prior_sel[k] && prior_usable[k / 15];
      dumped[k] = prior_dump[k / 30] && (prior_slot[k / 30] == 5'(k % 30));
    end
  end

  // One adder per lane, on the element that moves
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      held[lane] = '0;
      for (int i = 0; i < 15; i++) begin
        if (prior_sel[15*lane + i]) begin
          held[lane] = held[lane] | running[15*lane + i];
        end
      end
      lane_sum[lane] = held[lane] + prior_term[lane];
    end
  end

  // Accumulate, or restart after the dump
  always_ff @(posedge clk) begin
    for (int k = 0; k < 60; k++) begin
      if (!rst_n) begin
        running[k] <= '0;
      end else if (moves[k] || dumped[k]) begin
        if (!dumped[k]) begin
          running[k] <= lane_sum[k / 15];
        end else if (moves[k]) begin
          running[k] <= prior_term[k / 15];
        end else begin
          running[k] <= '0;
        end
      end
    end
  end

  // Dumped value. The slot read in this cycle is written in the next one, so
  // its value is taken here as it will stand then: the running sum, the term
  // of the previous cycle, and the term of this cycle if it is counted.
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic [17:0] slot_sum;
    logic        prior_moved;
    logic        decided;
    logic        upper_lane;
    logic [17:0] prior_pick;
    logic [17:0] pick;
    logic [17:0] standing;
    logic [17:0] advanced;

    always_comb begin
      slot_sum    = '0;
      prior_moved = 1'b0;
      decided     = 1'b0;
      for (int j = 0; j < 30; j++) begin
        if (slot_hot[pair][j]) begin
          slot_sum    = slot_sum | running[30*pair + j];
          prior_moved = prior_moved | moves[30*pair + j];
          decided     = decided | (sel[30*pair + j] && lane_usable[2*pair + j / 15]);
        end
      end
    end

    assign upper_lane = |slot_hot[pair][29:15];

    always_comb begin
      prior_pick = '0;
      pick       = '0;
      if (prior_moved) begin
        prior_pick = upper_lane ? prior_term[2*pair + 1] : prior_term[2*pair];
      end
      if (decided) begin
        pick = upper_lane ? lane_term[2*pair + 1] : lane_term[2*pair];
      end
    end

    assign standing = slot_sum + prior_pick;
    assign advanced = slot_sum + prior_pick + pick;

    always_ff @(posedge clk) begin
      if (read[pair]) begin
        if (count) begin
          dump_value[pair] <= advanced;
        end else begin
          dump_value[pair] <= standing;
        end
      end
    end
  end

endmodule
