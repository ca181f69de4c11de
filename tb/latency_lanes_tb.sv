`timescale 1ns/1ps

// Latency of every lane of dem_top, RTL or netlist: one full-scale sample on each lane in turn, and the first
// cycle in which that lane drives all 15 unary elements
module latency_lanes_tb;

  localparam int CHANNELS = 8;
  localparam int PHASES = 4;
  localparam int LANES = CHANNELS * PHASES;
  localparam int UNARY = 15;
  localparam int LANE_BITS = 27;
  localparam int RING_BITS = 13;
  localparam logic [15:0] FULL_SCALE = 16'h7fff;

  localparam real PERIOD_NS = 1.111;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_FIRST_EDGE_NS = 5.3;
  localparam real INPUT_DELAY_NS = 0.1;
  localparam real CHECK_BEFORE_NS = 0.2;

  localparam int RESET_CYCLES = 8;
  localparam int UNMUTE_CYCLES = 20;
  localparam int SPACING = 2;
  localparam int TAIL_CYCLES = 40;

  logic         clk;
  logic         rst_n;
  logic [511:0] sample_data;
  wire  [863:0] dac_elem;
  logic [47:0]  obs_err;
  logic         obs_valid;
  wire  [2:0]   obs_chan;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_si;
  logic         ring_shift;
  logic         ring_update;
  wire          ring_so;
  logic         scan_en;
  logic [35:0]  scan_in;
  wire  [35:0]  scan_out;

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

  int cycle;
  int first_impulse;
  int marker_cycle[LANES];
  int arrival_cycle[LANES];
  int full_cycles[LANES];

  // clocks
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_FIRST_EDGE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // Cycle n ends with rising edge n, so the count moves on at each edge.
  initial begin
    cycle = 1;
    forever begin
      @(posedge clk);
      cycle++;
    end
  end

  task automatic ring_step(logic shift, logic update, logic serial);
    @(negedge ring_clk);
    ring_shift = shift;
    ring_update = update;
    ring_si = serial;
  endtask

  // Ports
  // Every input gets a value before the first edge, because a netlist starts from random register values.
  initial begin
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    sample_data = '0;
    obs_err = '0;
    obs_valid = 1'b0;
    ring_si = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    first_impulse = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      marker_cycle[lane] = 0;
      arrival_cycle[lane] = 0;
      full_cycles[lane] = 0;
    end

    // Both resets fall after time zero, so that the asynchronous clears see an edge.
    #0.05;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(INPUT_DELAY_NS);
    rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);

    // Ring: every mute, cal_enable and step_size to 0, then update
    for (int bit_number = 0; bit_number < RING_BITS; bit_number++)
      ring_step(1'b1, 1'b0, 1'b0);
    ring_step(1'b0, 1'b1, 1'b0);
    ring_step(1'b0, 1'b0, 1'b0);
    repeat (UNMUTE_CYCLES) @(posedge clk);

    // One full-scale sample a lane, SPACING cycles apart
    first_impulse = cycle + 1;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int gap = 0; gap < SPACING; gap++) begin
        @(posedge clk);
        #(INPUT_DELAY_NS);
        sample_data = '0;
        if (gap == 0) begin
          sample_data[16 * lane +: 16] = FULL_SCALE;
          marker_cycle[lane] = cycle;
        end
      end
    end
    @(posedge clk);
    #(INPUT_DELAY_NS);
    sample_data = '0;
    repeat (TAIL_CYCLES) @(posedge clk);

    for (int lane = 0; lane < LANES; lane++) begin
      if (arrival_cycle[lane] == 0)
        $display("LANE %0d %0d marker %0d missing full_cycles %0d", lane / PHASES, lane % PHASES,
                 marker_cycle[lane], full_cycles[lane]);
      else
        $display("LANE %0d %0d marker %0d arrival %0d full_cycles %0d", lane / PHASES, lane % PHASES,
                 marker_cycle[lane], arrival_cycle[lane], full_cycles[lane]);
    end
    $display("LATENCY DONE cycles %0d", cycle);
    $finish;
  end

  // Outputs are read shortly before the edge that ends their cycle. Every cycle with all unary elements on
  // is counted, so that an output that is on without its sample shows up.
  always @(posedge clk) begin
    #(PERIOD_NS - CHECK_BEFORE_NS);
    if (first_impulse > 0) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (&dac_elem[LANE_BITS * lane +: UNARY]) begin
          full_cycles[lane]++;
          if (arrival_cycle[lane] == 0 && marker_cycle[lane] > 0 && cycle > marker_cycle[lane])
            arrival_cycle[lane] = cycle;
        end
      end
    end
  end

endmodule
