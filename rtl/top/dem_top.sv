// Licorice-DEM top level: eight channel tiles, feeders, correlator and ring
module dem_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [511:0] sample_data,
  output logic [863:0] dac_elem,
  input  logic [47:0]  obs_err,
  input  logic         obs_valid,
  output logic [2:0]   obs_chan,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_si,
  input  logic         ring_shift,
  input  logic         ring_update,
  output logic         ring_so,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out
);

  // Resets
  logic [7:0] tile_rst_n;
  logic       top_rst_n;
  logic       ring_sync_rst_n;

  dem_reset_dist u_reset_dist (
    .clk       (clk),
    .rst_n     (rst_n),
    .tile_rst_n(tile_rst_n),
    .top_rst_n (top_rst_n)
  );

  dem_reset_sync #(
    .STAGES(2)
  ) u_ring_reset_sync (
    .clk        (ring_clk),
    .async_rst_n(ring_rst_n),
    .sync_rst_n (ring_sync_rst_n)
  );

  // Ring segment of the top, between tiles 3 and 4
  logic [7:0] tile_ring_so;
  logic       segment_so;
  logic       cal_enable;
  logic [3:0] step_size;

  dem_top_ring u_ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_sync_rst_n),
    .ring_si    (tile_ring_so[3]),
    .ring_shift (ring_shift),
    .ring_update(ring_update),
    .ring_so    (segment_so),
    .cal_enable (cal_enable),
    .step_size  (step_size)
  );

  assign ring_so = tile_ring_so[7];

  // Calibration control
  logic       cal_run;
  logic [3:0] visit_step;

  dem_cal_control u_cal_control (
    .clk       (clk),
    .rst_n     (top_rst_n),
    .cal_enable(cal_enable),
    .step_size (step_size),
    .cal_run   (cal_run),
    .visit_step(visit_step)
  );

  // Feeders
  logic [7:0]       ch_muted;
  logic [7:0][63:0] feed_data;
  logic [7:0]       feed_valid;

  for (genvar c = 0; c < 8; c++) begin : g_channel
    dem_feeder u_feeder (
      .clk         (clk),
      .rst_n       (top_rst_n),
      .scan_en     (scan_en),
      .ch_muted    (ch_muted[c]),
      .sample_in   (sample_data[64*c +: 64]),
      .sample_out  (feed_data[c]),
      .sample_valid(feed_valid[c])
    );
  end

  // Observation input
  logic [2:0]  visit_chan;
  logic [47:0] aligned_err;
  logic [3:0]  aligned_usable0;
  logic [3:0]  aligned_usable1;
  logic        aligned_obs_valid;

  dem_obs_input u_obs_input (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .obs_err        (obs_err),
    .obs_valid      (obs_valid),
    .visit_chan     (visit_chan),
    .obs_chan       (obs_chan),
    .aligned_err    (aligned_err),
    .aligned_usable0(aligned_usable0),
    .aligned_usable1(aligned_usable1),
    .aligned_valid  (aligned_obs_valid)
  );

  // Calibration return
  logic [7:0]       cal_valid;
  logic [7:0][3:0]  cal_dither;
  logic [7:0][59:0] cal_sel;
  logic             return_valid;
  logic [3:0]       return_dither;
  logic [59:0]      return_sel;

  dem_cal_collect u_cal_collect (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .cal_valid    (cal_valid),
    .cal_dither   (cal_dither),
    .cal_sel      (cal_sel),
    .return_valid (return_valid),
    .return_dither(return_dither),
    .return_sel   (return_sel)
  );

  // Correlator
  logic [7:0]  observe;
  logic        weight_valid;
  logic [2:0]  weight_chan;
  logic [5:0]  weight_addr;
  logic [23:0] weight_data;

  dem_correlator u_correlator (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .scan_en      (scan_en),
    .cal_run      (cal_run),
    .visit_step   (visit_step),
    .ch_muted     (ch_muted),
    .return_valid (return_valid),
    .return_dither(return_dither),
    .return_sel   (return_sel),
    .obs_err      (aligned_err),
    .obs_usable0  (aligned_usable0),
    .obs_usable1  (aligned_usable1),
    .obs_valid    (aligned_obs_valid),
    .visit_chan   (visit_chan),
    .observe      (observe),
    .weight_valid (weight_valid),
    .weight_chan  (weight_chan),
    .weight_addr  (weight_addr),
    .weight_data  (weight_data)
  );

  // Broadcast
  logic [7:0]       wb_valid;
  logic [7:0][5:0]  wb_addr;
  logic [7:0][23:0] wb_data;
  logic [7:0]       cal_active;

  dem_broadcast u_broadcast (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .weight_valid(weight_valid),
    .weight_chan (weight_chan),
    .weight_addr (weight_addr),
    .weight_data (weight_data),
    .observe     (observe),
    .wb_valid    (wb_valid),
    .wb_addr     (wb_addr),
    .wb_data     (wb_data),
    .cal_active  (cal_active)
  );

  // Top scan chains are stitched after placement
  assign scan_out[3:0] = '0;

  // Tiles
  dem_tile u_tile0 (
    .clk         (clk),
    .rst_n       (tile_rst_n[0]),
    .tile_id     (3'd0),
    .sample_data (feed_data[0]),
    .sample_valid(feed_valid[0]),
    .dac_elem    (dac_elem[0 +: 108]),
    .wb_valid    (wb_valid[0]),
    .wb_addr     (wb_addr[0]),
    .wb_data     (wb_data[0]),
    .cal_active  (cal_active[0]),
    .cal_sel     (cal_sel[0]),
    .cal_dither  (cal_dither[0]),
    .cal_valid   (cal_valid[0]),
    .ch_muted    (ch_muted[0]),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_sync_rst_n),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_si     (ring_si),
    .ring_so     (tile_ring_so[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[4 +: 4]),
    .scan_out    (scan_out[4 +: 4])
  );

  dem_tile u_tile1 (
    .clk         (clk),
    .rst_n       (tile_rst_n[1]),
    .tile_id     (3'd1),
    .sample_data (feed_data[1]),
    .sample_valid(feed_valid[1]),
    .dac_elem    (dac_elem[108 +: 108]),
    .wb_valid    (wb_valid[1]),
    .wb_addr     (wb_addr[1]),
    .wb_data     (wb_data[1]),
    .cal_active  (cal_active[1]),
    .cal_sel     (cal_sel[1]),
    .cal_dither  (cal_dither[1]),
    .cal_valid   (cal_valid[1]),
    .ch_muted    (ch_muted[1]),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_sync_rst_n),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_si     (tile_ring_so[0]),
    .ring_so     (tile_ring_so[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[8 +: 4]),
    .scan_out    (scan_out[8 +: 4])
  );

  dem_tile u_tile2 (
    .clk         (clk),
    .rst_n       (tile_rst_n[2]),
    .tile_id     (3'd2),
    .sample_data (feed_data[2]),
    .sample_valid(feed_valid[2]),
    .dac_elem    (dac_elem[216 +: 108]),
    .wb_valid    (wb_valid[2]),
    .wb_addr     (wb_addr[2]),
    .wb_data     (wb_data[2]),
    .cal_active  (cal_active[2]),
    .cal_sel     (cal_sel[2]),
    .cal_dither  (cal_dither[2]),
    .cal_valid   (cal_valid[2]),
    .ch_muted    (ch_muted[2]),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_sync_rst_n),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_si     (tile_ring_so[1]),
    .ring_so     (tile_ring_so[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[12 +: 4]),
    .scan_out    (scan_out[12 +: 4])
  );

  dem_tile u_tile3 (
    .clk         (clk),
    .rst_n       (tile_rst_n[3]),
    .tile_id     (3'd3),
    .sample_data (feed_data[3]),
    .sample_valid(feed_valid[3]),
    .dac_elem    (dac_elem[324 +: 108]),
    .wb_valid    (wb_valid[3]),
    .wb_addr     (wb_addr[3]),
    .wb_data     (wb_data[3]),
    .cal_active  (cal_active[3]),
    .cal_sel     (cal_sel[3]),
    .cal_dither  (cal_dither[3]),
    .cal_valid   (cal_valid[3]),
    .ch_muted    (ch_muted[3]),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_sync_rst_n),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_si     (tile_ring_so[2]),
    .ring_so     (tile_ring_so[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[16 +: 4]),
    .scan_out    (scan_out[16 +: 4])
  );

  dem_tile u_tile4 (
    .clk         (clk),
    .rst_n       (tile_rst_n[4]),
    .tile_id     (3'd4),
    .sample_data (feed_data[4]),
    .sample_valid(feed_valid[4]),
    .dac_elem    (dac_elem[432 +: 108]),
    .wb_valid    (wb_valid[4]),
    .wb_addr     (wb_addr[4]),
    .wb_data     (wb_data[4]),
    .cal_active  (cal_active[4]),
    .cal_sel     (cal_sel[4]),
    .cal_dither  (cal_dither[4]),
    .cal_valid   (cal_valid[4]),
    .ch_muted    (ch_muted[4]),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_sync_rst_n),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_si     (segment_so),
    .ring_so     (tile_ring_so[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[20 +: 4]),
    .scan_out    (scan_out[20 +: 4])
  );

  dem_tile u_tile5 (
    .clk         (clk),
    .rst_n       (tile_rst_n[5]),
    .tile_id     (3'd5),
    .sample_data (feed_data[5]),
    .sample_valid(feed_valid[5]),
    .dac_elem    (dac_elem[540 +: 108]),
    .wb_valid    (wb_valid[5]),
    .wb_addr     (wb_addr[5]),
    .wb_data     (wb_data[5]),
    .cal_active  (cal_active[5]),
    .cal_sel     (cal_sel[5]),
    .cal_dither  (cal_dither[5]),
    .cal_valid   (cal_valid[5]),
    .ch_muted    (ch_muted[5]),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_sync_rst_n),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_si     (tile_ring_so[4]),
    .ring_so     (tile_ring_so[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[24 +: 4]),
    .scan_out    (scan_out[24 +: 4])
  );

  dem_tile u_tile6 (
    .clk         (clk),
    .rst_n       (tile_rst_n[6]),
    .tile_id     (3'd6),
    .sample_data (feed_data[6]),
    .sample_valid(feed_valid[6]),
    .dac_elem    (dac_elem[648 +: 108]),
    .wb_valid    (wb_valid[6]),
    .wb_addr     (wb_addr[6]),
    .wb_data     (wb_data[6]),
    .cal_active  (cal_active[6]),
    .cal_sel     (cal_sel[6]),
    .cal_dither  (cal_dither[6]),
    .cal_valid   (cal_valid[6]),
    .ch_muted    (ch_muted[6]),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_sync_rst_n),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_si     (tile_ring_so[5]),
    .ring_so     (tile_ring_so[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[28 +: 4]),
    .scan_out    (scan_out[28 +: 4])
  );

  dem_tile u_tile7 (
    .clk         (clk),
    .rst_n       (tile_rst_n[7]),
    .tile_id     (3'd7),
    .sample_data (feed_data[7]),
    .sample_valid(feed_valid[7]),
    .dac_elem    (dac_elem[756 +: 108]),
    .wb_valid    (wb_valid[7]),
    .wb_addr     (wb_addr[7]),
    .wb_data     (wb_data[7]),
    .cal_active  (cal_active[7]),
    .cal_sel     (cal_sel[7]),
    .cal_dither  (cal_dither[7]),
    .cal_valid   (cal_valid[7]),
    .ch_muted    (ch_muted[7]),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_sync_rst_n),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_si     (tile_ring_so[6]),
    .ring_so     (tile_ring_so[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[32 +: 4]),
    .scan_out    (scan_out[32 +: 4])
  );

endmodule
