// Mute crossing, valid chain and coarse clock gate of a tile. The ring's mute register
// crosses into clk on the ungated clock and becomes ch_muted. The coarse gate stops the
// lanes once the tile is muted and stage 8 is empty, opens one cycle before ch_muted falls
// on an unmute, and is held open in reset so that muted lanes still see their reset.
module dem_tile_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       mute,
  input  logic       sample_valid,
  output logic       ch_muted,
  output logic       lane_clk,
  output logic [8:1] valid
);

  logic       mute_sync;
  logic       tile_run;
  logic [8:2] stage_valid;

  // Mute into the clk domain
  dem_sync u_mute_sync (
    .clk     (clk),
    .async_in(mute),
    .sync_out(mute_sync)
  );

  // ch_muted has no reset because it follows the ring, which a core reset keeps.
  always_ff @(posedge clk) begin
    ch_muted <= mute_sync;
  end

  // Coarse gate
  always_ff @(posedge clk) begin
    tile_run <= !rst_n || !mute_sync || !ch_muted || sample_valid || (|stage_valid);
  end

  // A lane clock that stops with a valid sample inside would release it at the next
  // unmute, so no valid bit may be set at an edge that the gate holds back. The check
  // starts at the first reset, because a simulator may start the registers at random values.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && tile_run === 1'b0) begin
      assert (!(sample_valid || (|stage_valid)))
        else $error("lane clock stopped with a valid sample (sample_valid %b, stage_valid[8:2] %b)", sample_valid, stage_valid);
    end
  end
`endif

  dem_clock_gate u_lane_gate (
    .clk        (clk),
    .enable     (tile_run),
    .test_enable(scan_en),
    .gated_clk  (lane_clk)
  );

  // Valid chain, stages 2 to 8
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      stage_valid[2] <= 1'b0;
    end else if (sample_valid || stage_valid[2]) begin
      stage_valid[2] <= sample_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    for (int k = 3; k <= 8; k++) begin
      if (!rst_n) begin
        stage_valid[k] <= 1'b0;
      end else if (stage_valid[k-1] || stage_valid[k]) begin
        stage_valid[k] <= stage_valid[k-1];
      end
    end
  end

  assign valid = {stage_valid, sample_valid};

endmodule
