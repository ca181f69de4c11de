// Four-state run: no output of dem_top unknown after reset, and muted tiles' lane clocks held
`timescale 1ps / 1ps

module four_state_tb;

  localparam int CLK_PERIOD_PS  = 1111;
  localparam int RING_PERIOD_PS = 10000;
  localparam int RESET_CYCLES   = 12;
  localparam int SETTLE_CYCLES  = 16;
  localparam int IDLE_CYCLES    = 400;
  localparam int TRAFFIC_CYCLES = 1500;
  localparam int MUTE_CYCLES    = 300;
  localparam int TILES          = 8;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [511:0] sample_data = '0;
  logic [47:0]  obs_err = '0;
  logic         obs_valid = 1'b0;
  logic         ring_si = 1'b0;
  logic         ring_shift = 1'b0;
  logic         ring_update = 1'b0;
  logic         scan_en = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [863:0] dac_elem;
  logic [2:0]   obs_chan;
  logic         ring_so;
  logic [35:0]  scan_out;

  dem_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .sample_data(sample_data),
    .dac_elem   (dac_elem),
    .obs_err    (obs_err),
    .obs_valid  (obs_valid),
    .obs_chan   (obs_chan),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_si    (ring_si),
    .ring_shift (ring_shift),
    .ring_update(ring_update),
    .ring_so    (ring_so),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(CLK_PERIOD_PS / 2) clk = !clk;

  // ring_clk runs unrelated to clk, starting a third of a core period late
  initial begin
    #(CLK_PERIOD_PS / 3);
    forever #(RING_PERIOD_PS / 2) ring_clk = !ring_clk;
  end

  // Checked outputs
  int checking = 0;
  int checked_cycles = 0;
  int unknown_cycles = 0;

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(dac_elem) || $isunknown(obs_chan) || $isunknown(ring_so) || $isunknown(scan_out)) begin
        unknown_cycles++;
        if (unknown_cycles <= 5) begin
          $display("four_state: unknown output at %0t ps: obs_chan %b ring_so %b, %0d unknown dac_elem bits",
                   $time, obs_chan, ring_so, count_unknown(dac_elem));
        end
      end
    end
  end

  function automatic int count_unknown(input logic [863:0] value);
    int count = 0;
    for (int k = 0; k < 864; k++) begin
      if ($isunknown(value[k])) begin
        count++;
      end
    end
    return count;
  endfunction

  // Lane clocks of muted tiles
  // After ch_muted rises the lanes still carry the feeder's last marked sample out of
  // stage 8 and the enable register takes one more edge, so the lane clock holds from
  // the tenth edge through the one at which ch_muted falls. ch_muted and the lane clocks
  // are read inside dut because no port shows them.
  localparam int HOLD_FROM_EDGE = 10;

  wire [TILES-1:0] lane_clk = {dut.u_tile7.lane_clk, dut.u_tile6.lane_clk, dut.u_tile5.lane_clk, dut.u_tile4.lane_clk,
                               dut.u_tile3.lane_clk, dut.u_tile2.lane_clk, dut.u_tile1.lane_clk, dut.u_tile0.lane_clk};

  int lane_edges[TILES];
  int seen_edges[TILES];
  int muted_edges[TILES];
  int held_cycles = 0;
  int lane_faults = 0;

  for (genvar c = 0; c < TILES; c++) begin : g_lane_edges
    always @(posedge lane_clk[c]) begin
      lane_edges[c]++;
    end
  end

  // Each negedge judges the rising edge just past, with the count from the negedge before
  always @(negedge clk) begin
    for (int c = 0; c < TILES; c++) begin
      if (muted_edges[c] >= HOLD_FROM_EDGE) begin
        held_cycles++;
        if (lane_edges[c] != seen_edges[c]) begin
          lane_faults++;
          if (lane_faults <= 5) begin
            $display("four_state: lane clock of tile %0d rose at %0t ps, %0d edges after ch_muted rose",
                     c, $time, muted_edges[c]);
          end
        end
      end
      seen_edges[c] = lane_edges[c];
      if (dut.ch_muted[c] === 1'b1 && dut.tile_rst_n[c] === 1'b1) begin
        muted_edges[c]++;
      end else begin
        muted_edges[c] = 0;
      end
    end
  end

  // Ring write: 13 shifts and an update, drawn on the falling edge.
  // The first bit shifted in ends in tile 7; the chain is tiles 0 to 3, cal_enable,
  // step_size[0] to [3], tiles 4 to 7.
  task automatic ring_write(input logic [7:0] mute, input logic cal_enable);
    logic [12:0] chain;
    chain = {mute[7:4], 4'b0000, cal_enable, mute[3:0]};
    for (int position = 12; position >= 0; position--) begin
      @(negedge ring_clk);
      ring_si    = chain[position];
      ring_shift = 1'b1;
    end
    @(negedge ring_clk);
    ring_shift  = 1'b0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  // Stimulus
  int seed = 7;

  task automatic random_inputs();
    for (int k = 0; k < 16; k++) begin
      sample_data[32*k +: 32] = $random(seed);
    end
    obs_err   = {$random(seed), $random(seed)};
    obs_valid = 1'b1;
  endtask

  // +no_reset keeps rst_n high from the start, which the check must reject
  initial begin
    if ($test$plusargs("no_reset")) begin
      rst_n = 1'b1;
    end
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // Idle after reset: every channel muted by the ring reset, calibration off
    repeat (SETTLE_CYCLES) @(negedge clk);
    checking = 1;
    repeat (IDLE_CYCLES) @(negedge clk);

    // Traffic: unmute every channel, calibration on, random samples and errors
    fork
      ring_write(8'h00, 1'b1);
      repeat (TRAFFIC_CYCLES) begin
        @(negedge clk);
        random_inputs();
      end
    join

    // Mute tiles 1, 3, 4 and 6 under traffic, then unmute them
    fork
      ring_write(8'h5a, 1'b1);
      repeat (MUTE_CYCLES) begin
        @(negedge clk);
        random_inputs();
      end
    join
    fork
      ring_write(8'h00, 1'b1);
      repeat (MUTE_CYCLES) begin
        @(negedge clk);
        random_inputs();
      end
    join

    if (checked_cycles == 0) begin
      $display("four_state: FAIL, no cycle checked");
    end else if (unknown_cycles != 0) begin
      $display("four_state: FAIL, %0d of %0d cycles with an unknown output", unknown_cycles, checked_cycles);
    end else if (held_cycles == 0 || lane_faults != 0) begin
      $display("four_state: FAIL, %0d lane clock edges in %0d tile cycles that must hold", lane_faults, held_cycles);
    end else begin
      $display("four_state: PASS, %0d cycles after reset with every output known, lane clocks held in %0d tile cycles",
               checked_cycles, held_cycles);
    end
    $finish;
  end

endmodule
