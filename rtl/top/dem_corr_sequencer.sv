// Correlator control: memory clearing, visits, counting and the sweep.
// A visit starts 30 cycles after its channel is picked, because the receiver
// may take that long to follow obs_chan. A visit whose count has not completed
// ends early in its 2^(9 + step)-th cycle, as for a mute, so that a channel
// whose words the receiver leaves out cannot hold the correlator. ch_muted arrives late from the tiles,
// so every value that depends on the mute of the observed channel is formed for
// both cases and selected last.
module dem_corr_sequencer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cal_run,
  input  logic [3:0]       visit_step,
  input  logic [7:0]       ch_muted,
  input  logic             obs_valid,
  input  logic             cal_valid,
  output logic             waiting,
  output logic [2:0]       visit_chan,
  output logic [7:0]       observe,
  output logic             count,
  output logic             clear,
  output logic [1:0]       acc_ce,
  output logic [1:0]       acc_we,
  output logic [1:0]       wgt_ce,
  output logic [1:0]       wgt_we,
  output logic [1:0]       step,
  output logic [1:0]       read,
  output logic [1:0]       dump,
  output logic [1:0][7:0]  addr,
  output logic [1:0][4:0]  slot,
  output logic [1:0][29:0] slot_hot
);

  typedef enum logic [1:0] {
    CLEAR,
    WAIT,
    SETTLE,
    VISIT
  } state_t;

  state_t      state;
  logic [7:0]  clear_addr;
  logic [2:0]  last_chan;
  logic        counting;
  logic        closing;
  logic        last_write;
  logic        first_pass;
  logic [5:0]  position;
  logic [23:0] counted;
  logic [23:0] elapsed;

  // Next channel
  logic       any_unmuted;
  logic [2:0] pick;
  logic       start;
  logic       settled;

  dem_corr_pick u_pick (
    .ch_muted   (ch_muted),
    .last_chan  (last_chan),
    .any_unmuted(any_unmuted),
    .pick       (pick)
  );

  assign start   = (state == WAIT) && cal_run && any_unmuted;
  assign settled = (state == SETTLE) && (position == 6'd29);

  // Counting, as long as the observed channel stays unmuted and the visit has
  // not run out of cycles
  logic [23:0] last_count;
  logic [23:0] last_cycle;
  logic        expired;
  logic        count_live;
  logic        done_live;

  assign last_count = (24'd256 << visit_step) - 24'd1;
  assign last_cycle = 24'((25'd512 << visit_step) - 25'd1);
  assign expired    = elapsed == last_cycle;
  assign count_live = (state == VISIT) && counting && cal_run && !expired && obs_valid && cal_valid;
  assign done_live  = count_live && (counted == last_count);

  // Next state, except for the values that depend on the mute
  state_t      state_next;
  logic [7:0]  clear_addr_next;
  logic [2:0]  chan_next;
  logic [2:0]  last_chan_next;
  logic        last_write_next;
  logic        first_pass_next;
  logic [5:0]  position_next;
  logic        wrap;

  assign wrap = (state == VISIT) && !last_write && (position == 6'd59);

  always_comb begin
    state_next      = state;
    clear_addr_next = clear_addr;
    chan_next       = visit_chan;
    last_chan_next  = last_chan;
    last_write_next = last_write;
    first_pass_next = first_pass;
    position_next   = position;

    case (state)
      CLEAR: begin
        clear_addr_next = clear_addr + 8'd1;
        if (clear_addr == 8'd255) begin
          state_next = WAIT;
        end
      end

      // The visit registers are set on every waiting cycle, not only on the
      // start, because none of them is read before the visit begins. This
      // keeps ch_muted out of their logic.
      WAIT: begin
        last_write_next = 1'b0;
        first_pass_next = 1'b1;
        position_next   = '0;
        if (start) begin
          state_next = SETTLE;
          chan_next  = pick;
        end
      end

      // Settling counts on the sweep position, which the visit restarts
      SETTLE: begin
        if (settled) begin
          state_next    = VISIT;
          position_next = '0;
        end else begin
          position_next = position + 6'd1;
        end
      end

      default: begin
        if (last_write) begin
          state_next      = WAIT;
          last_chan_next  = visit_chan;
          last_write_next = 1'b0;
        end else if (position == 6'd59) begin
          position_next   = '0;
          first_pass_next = 1'b0;
          if (closing) begin
            last_write_next = 1'b1;
          end
        end else begin
          position_next = position + 6'd1;
        end
      end
    endcase
  end

  // Counting and closing for both cases of the mute. A muted channel or the
  // last cycle ends the visit early: the cycle is not counted and counting
  // stops.
  logic counting_live;
  logic counting_muted;
  logic closing_live;
  logic closing_muted;

  always_comb begin
    counting_live  = counting;
    counting_muted = counting;
    closing_live   = closing;
    closing_muted  = closing;
    case (state)
      WAIT, SETTLE: begin
        counting_live  = 1'b1;
        counting_muted = 1'b1;
        closing_live   = 1'b0;
        closing_muted  = 1'b0;
      end
      VISIT: begin
        counting_live  = counting && cal_run && !expired && !done_live;
        counting_muted = 1'b0;
        if (last_write) begin
          closing_live  = 1'b0;
          closing_muted = 1'b0;
        end else if (wrap) begin
          closing_live  = closing || !counting_live;
          closing_muted = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  // Sweep slots of the next cycle. Pair 0 reads slot j at position 2j and
  // writes it at 2j+1, and pair 1 runs one cycle behind, so its slot 29 is
  // written at position 0 of the following pass or in the last write.
  logic [1:0][4:0] slot_next;
  logic [1:0]      read_next;
  logic [1:0]      write_next;
  logic [1:0]      step_next;
  logic            pair1_closing_write;

  always_comb begin
    slot_next[0] = position_next[5:1];
    if (position_next[0]) begin
      slot_next[1] = position_next[5:1];
    end else if (position_next == 6'd0) begin
      slot_next[1] = 5'd29;
    end else begin
      slot_next[1] = position_next[5:1] - 5'd1;
    end

    read_next[0]  = !last_write_next && !position_next[0];
    write_next[0] = !last_write_next && position_next[0];
    read_next[1]  = !last_write_next && position_next[0];
    write_next[1] = last_write_next || (!position_next[0] && !(position_next == 6'd0 && first_pass_next));

    // A stepping write never falls in the cycle after closing is set, so
    // closing is taken as it stands. That keeps the mute out of the step.
    pair1_closing_write = last_write_next || (closing && !position_next[0] && position_next != 6'd0);
    step_next[0]        = write_next[0] && closing;
    step_next[1]        = pair1_closing_write;
  end

  // Memory controls for the next cycle. A visit that starts reads slot 0 of
  // pair 0 at the base of its channel.
  logic [7:0]      base;
  logic            clear_next;
  logic [1:0]      acc_ce_next;
  logic [1:0]      acc_we_next;
  logic [1:0]      wgt_ce_live;
  logic [1:0]      wgt_ce_muted;
  logic [1:0]      wgt_we_next;
  logic [1:0][7:0] addr_next;

  assign base       = 8'(visit_chan) * 8'd30;
  assign clear_next = (state == CLEAR) && (clear_addr != 8'd255);

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      acc_ce_next[pair]  = 1'b0;
      acc_we_next[pair]  = 1'b0;
      wgt_ce_live[pair]  = 1'b0;
      wgt_ce_muted[pair] = 1'b0;
      wgt_we_next[pair]  = 1'b0;
      addr_next[pair]    = base + 8'(slot_next[pair]);
      case (state)
        CLEAR: begin
          acc_ce_next[pair]  = clear_next;
          acc_we_next[pair]  = clear_next;
          wgt_ce_live[pair]  = clear_next;
          wgt_ce_muted[pair] = clear_next;
          wgt_we_next[pair]  = clear_next;
          addr_next[pair]    = clear_addr_next;
        end
        WAIT, SETTLE: begin
          acc_ce_next[pair] = settled && pair == 0;
        end
        default: begin
          if (!last_write) begin
            acc_ce_next[pair]  = read_next[pair] || write_next[pair];
            acc_we_next[pair]  = write_next[pair];
            wgt_ce_live[pair]  = (read_next[pair] && closing_live) || step_next[pair];
            wgt_ce_muted[pair] = (read_next[pair] && closing_muted) || step_next[pair];
            wgt_we_next[pair]  = step_next[pair];
          end
        end
      endcase
    end
  end

  // Mute select
  logic [7:0] visit_hot;
  logic       counting_next;
  logic       closing_next;
  logic [1:0] wgt_ce_next;

  assign visit_hot = 8'd1 << visit_chan;

  dem_corr_mute_select #(
    .WIDTH(5)
  ) u_mute_select (
    .ch_muted (ch_muted),
    .visit_hot(visit_hot),
    .live     ({count_live, counting_live, closing_live, wgt_ce_live}),
    .muted    ({1'b0, counting_muted, closing_muted, wgt_ce_muted}),
    .chosen   ({count, counting_next, closing_next, wgt_ce_next})
  );

  // Registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= CLEAR;
      clear_addr <= '0;
      visit_chan <= '0;
      last_chan  <= 3'd7;
      counting   <= 1'b0;
      closing    <= 1'b0;
      last_write <= 1'b0;
      first_pass <= 1'b0;
      position   <= '0;
    end else begin
      state      <= state_next;
      clear_addr <= clear_addr_next;
      visit_chan <= chan_next;
      last_chan  <= last_chan_next;
      counting   <= counting_next;
      closing    <= closing_next;
      last_write <= last_write_next;
      first_pass <= first_pass_next;
      position   <= position_next;
    end
  end

  // Counted cycles, cleared while waiting
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted <= '0;
    end else if (state == WAIT) begin
      counted <= '0;
    end else if (count) begin
      counted <= counted + 24'd1;
    end
  end

  // Cycles of the visit while it counts, cleared while waiting
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      elapsed <= '0;
    end else if (state == WAIT) begin
      elapsed <= '0;
    end else if (state == VISIT && counting) begin
      elapsed <= elapsed + 24'd1;
    end
  end

  // Reset leaves the controls of the first clearing cycle, address 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear  <= 1'b1;
      acc_ce <= 2'b11;
      acc_we <= 2'b11;
      wgt_ce <= 2'b11;
      wgt_we <= 2'b11;
      step   <= 2'b00;
    end else begin
      clear  <= clear_next;
      acc_ce <= acc_ce_next;
      acc_we <= acc_we_next;
      wgt_ce <= wgt_ce_next;
      wgt_we <= wgt_we_next;
      step   <= (state == VISIT && !last_write) ? step_next : 2'b00;
    end
  end

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        addr[pair]     <= '0;
        slot[pair]     <= '0;
        slot_hot[pair] <= '0;
      end else if (acc_ce_next[pair]) begin
        addr[pair] <= addr_next[pair];
        if (state == SETTLE) begin
          slot[pair]     <= '0;
          slot_hot[pair] <= 30'd1;
        end else begin
          slot[pair]     <= slot_next[pair];
          slot_hot[pair] <= 30'd1 << slot_next[pair];
        end
      end
    end
  end

  assign waiting = state == WAIT;
  assign read    = acc_ce & ~acc_we;
  assign dump    = acc_we & {2{!clear}};

  for (genvar c = 0; c < 8; c++) begin : g_observe
    assign observe[c] = (state == VISIT) && counting && (visit_chan == 3'(c));
  end

endmodule
