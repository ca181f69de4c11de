// The correlator observes one channel at a time. In each counted cycle the
// dither-decided element of every lane adds the returned error of its phase,
// signed by the dither and with the dither's own 64 LSB removed, to its
// running sum. A 60-cycle read-modify-write sweep dumps the sums into 40-bit
// words in two SRAM pairs, and after each visit a closing sweep steps every
// weight by its word over 2^16, writes it back and broadcasts it to the tile.
module dem_correlator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cal_run,
  input  logic [3:0]  visit_step,
  input  logic [7:0]  ch_muted,
  input  logic        return_valid,
  input  logic [3:0]  return_dither,
  input  logic [59:0] return_sel,
  input  logic [47:0] obs_err,
  input  logic [3:0]  obs_usable0,
  input  logic [3:0]  obs_usable1,
  input  logic        obs_valid,
  output logic [2:0]  visit_chan,
  output logic [7:0]  observe,
  output logic        weight_valid,
  output logic [2:0]  weight_chan,
  output logic [5:0]  weight_addr,
  output logic [23:0] weight_data
);

  logic corr_clk;
  logic gate_enable;
  logic waiting;

  // Coarse gate. While waiting without calibration every running sum is zero
  // and the delay line holds no valid word, so stopping changes nothing.
  assign gate_enable = !waiting || cal_run || !rst_n;

  dem_clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (corr_clk)
  );

  // Alignment
  logic        cal_valid;
  logic [3:0]  dither;
  logic [59:0] sel;

  dem_corr_align u_align (
    .clk           (corr_clk),
    .rst_n         (rst_n),
    .return_valid  (return_valid),
    .return_dither (return_dither),
    .return_sel    (return_sel),
    .aligned_valid (cal_valid),
    .aligned_dither(dither),
    .aligned_sel   (sel)
  );

  // Control
  logic            count;
  logic            clear;
  logic [1:0]      acc_ce;
  logic [1:0]      acc_we;
  logic [1:0]      wgt_ce;
  logic [1:0]      wgt_we;
  logic [1:0]      step;
  logic [1:0]      read;
  logic [1:0]      dump;
  logic [1:0][7:0] addr;
  logic [1:0][4:0] slot;
  logic [1:0][29:0] slot_hot;

  dem_corr_sequencer u_sequencer (
    .clk       (corr_clk),
    .rst_n     (rst_n),
    .cal_run   (cal_run),
    .visit_step(visit_step),
    .ch_muted  (ch_muted),
    .obs_valid (obs_valid),
    .cal_valid (cal_valid),
    .waiting   (waiting),
    .visit_chan(visit_chan),
    .observe   (observe),
    .count     (count),
    .clear     (clear),
    .acc_ce    (acc_ce),
    .acc_we    (acc_we),
    .wgt_ce    (wgt_ce),
    .wgt_we    (wgt_we),
    .step      (step),
    .read      (read),
    .dump      (dump),
    .addr      (addr),
    .slot      (slot),
    .slot_hot  (slot_hot)
  );

  // Running sums
  logic [1:0][17:0] dump_value;

  dem_corr_accumulators u_accumulators (
    .clk       (corr_clk),
    .rst_n     (rst_n),
    .count     (count),
    .err       (obs_err),
    .usable0   (obs_usable0),
    .usable1   (obs_usable1),
    .dither    (dither),
    .sel       (sel),
    .read      (read),
    .dump      (dump),
    .slot      (slot),
    .slot_hot  (slot_hot),
    .dump_value(dump_value)
  );

  // Memories. Bits 63:40 and 31:24 are written 0 and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][63:0] acc_rdata;
  logic [1:0][31:0] wgt_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][63:0] acc_wdata;
  logic [1:0][31:0] wgt_wdata;
  logic [1:0][23:0] new_weight;

  dem_acc_ram u_acc0 (
    .clk  (clk),
    .ce   (acc_ce[0]),
    .we   (acc_we[0]),
    .addr (addr[0]),
    .wdata(acc_wdata[0]),
    .rdata(acc_rdata[0])
  );

  dem_acc_ram u_acc1 (
    .clk  (clk),
    .ce   (acc_ce[1]),
    .we   (acc_we[1]),
    .addr (addr[1]),
    .wdata(acc_wdata[1]),
    .rdata(acc_rdata[1])
  );

  dem_wgt_ram u_wgt0 (
    .clk  (clk),
    .ce   (wgt_ce[0]),
    .we   (wgt_we[0]),
    .addr (addr[0]),
    .wdata(wgt_wdata[0]),
    .rdata(wgt_rdata[0])
  );

  dem_wgt_ram u_wgt1 (
    .clk  (clk),
    .ce   (wgt_ce[1]),
    .we   (wgt_we[1]),
    .addr (addr[1]),
    .wdata(wgt_wdata[1]),
    .rdata(wgt_rdata[1])
  );

  // Write data
  dem_corr_writeback u_write0 (
    .word      (acc_rdata[0][39:0]),
    .weight    (wgt_rdata[0][23:0]),
    .running   (dump_value[0]),
    .clear     (clear),
    .step      (step[0]),
    .acc_wdata (acc_wdata[0]),
    .wgt_wdata (wgt_wdata[0]),
    .new_weight(new_weight[0])
  );

  dem_corr_writeback u_write1 (
    .word      (acc_rdata[1][39:0]),
    .weight    (wgt_rdata[1][23:0]),
    .running   (dump_value[1]),
    .clear     (clear),
    .step      (step[1]),
    .acc_wdata (acc_wdata[1]),
    .wgt_wdata (wgt_wdata[1]),
    .new_weight(new_weight[1])
  );

  // Broadcast register, on the free-running clock because its valid bit must
  // fall in the first waiting cycle, when the gate may already be closed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= |step;
    end
  end

  always_ff @(posedge clk) begin
    if (|step) begin
      weight_chan <= visit_chan;
      if (step[0]) begin
        weight_addr <= {1'b0, slot[0]};
        weight_data <= new_weight[0];
      end else begin
        weight_addr <= 6'd30 + 6'(slot[1]);
        weight_data <= new_weight[1];
      end
    end
  end

endmodule
