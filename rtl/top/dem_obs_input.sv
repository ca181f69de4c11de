// Observation receiver input, three register stages to the correlator. The
// last stage also registers, for each lane, whether its error is usable for
// either dither sign, so that the correlator only selects the flag.
module dem_obs_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] obs_err,
  input  logic        obs_valid,
  input  logic [2:0]  visit_chan,
  output logic [2:0]  obs_chan,
  output logic [47:0] aligned_err,
  output logic [3:0]  aligned_usable0,
  output logic [3:0]  aligned_usable1,
  output logic        aligned_valid
);

  logic [47:0] edge_err;
  logic        edge_valid;
  logic [47:0] spine_err;
  logic        spine_valid;

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_valid    <= 1'b0;
      spine_valid   <= 1'b0;
      aligned_valid <= 1'b0;
    end else begin
      edge_valid    <= obs_valid;
      spine_valid   <= edge_valid;
      aligned_valid <= spine_valid;
    end
  end

  // West edge
  always_ff @(posedge clk) begin
    if (obs_valid) begin
      edge_err <= obs_err;
    end
  end

  // Spine
  always_ff @(posedge clk) begin
    if (edge_valid) begin
      spine_err <= edge_err;
    end
  end

  // A lane's error is usable when it and the error of the other dither sign,
  // 128 LSB lower for dither 0 and higher for dither 1, both lie inside the
  // 12-bit limits: -1919 to 2046 for dither 0, -2047 to 1918 for dither 1.
  // The test is the same for both signs on the error with the dither removed,
  // -1983 to 1982, so it drops a saturated error without a bias of its own.
  logic [3:0] spine_usable0;
  logic [3:0] spine_usable1;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      spine_usable0[lane] = signed'(spine_err[12*lane +: 12]) >= -12'sd1919
                         && signed'(spine_err[12*lane +: 12]) != 12'sd2047;
      spine_usable1[lane] = signed'(spine_err[12*lane +: 12]) != -12'sd2048
                         && signed'(spine_err[12*lane +: 12]) <= 12'sd1918;
    end
  end

  always_ff @(posedge clk) begin
    if (spine_valid) begin
      aligned_err     <= spine_err;
      aligned_usable0 <= spine_usable0;
      aligned_usable1 <= spine_usable1;
    end
  end

  // Channel select, at the west edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      obs_chan <= '0;
    end else begin
      obs_chan <= visit_chan;
    end
  end

endmodule
