// First-order vector shaper for the 15 unary elements of one lane (stage 4).
// Each element keeps a signed state, and every valid sample selects the m elements
// with the lowest states, ties going to the lower index. Selected states then move
// by 15 - m and the others by -m, so the states sum to zero and stay within +/-14.
// Near a segment boundary the element ranked at the lower of the two possible codes is
// the one the dither decides, and it is registered beside the selection for calibration.
module dem_msb_shaper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic [3:0]  msb_code,
  input  logic [3:0]  low_msb_code,
  input  logic        boundary,
  output logic [14:0] selection,
  output logic [14:0] decided
);

  localparam int MSB_ELEMENTS = 15;
  localparam int STATE_BITS = 5;

  logic [MSB_ELEMENTS-1:0][STATE_BITS-1:0] state;
  logic [MSB_ELEMENTS-1:0]      ahead [MSB_ELEMENTS];
  logic [MSB_ELEMENTS-1:0]      selected;
  logic [MSB_ELEMENTS-1:0]      at_low_code;
  logic signed [STATE_BITS-1:0] lowered [MSB_ELEMENTS];
  logic signed [STATE_BITS-1:0] raised [MSB_ELEMENTS];

  // Seven-input sorting network, ones first
  // We count with sorting networks because a thermometer code needs only AND and OR
  // levels, which is much shallower in this loop than an adder tree.
  function automatic logic [6:0] sort_seven(input logic [6:0] bits);
    logic [6:0] v;
    v = bits;
    {v[0], v[6]} = {v[0] | v[6], v[0] & v[6]};
    {v[2], v[3]} = {v[2] | v[3], v[2] & v[3]};
    {v[4], v[5]} = {v[4] | v[5], v[4] & v[5]};
    {v[0], v[2]} = {v[0] | v[2], v[0] & v[2]};
    {v[1], v[4]} = {v[1] | v[4], v[1] & v[4]};
    {v[3], v[6]} = {v[3] | v[6], v[3] & v[6]};
    {v[0], v[1]} = {v[0] | v[1], v[0] & v[1]};
    {v[2], v[5]} = {v[2] | v[5], v[2] & v[5]};
    {v[3], v[4]} = {v[3] | v[4], v[3] & v[4]};
    {v[1], v[2]} = {v[1] | v[2], v[1] & v[2]};
    {v[4], v[6]} = {v[4] | v[6], v[4] & v[6]};
    {v[2], v[3]} = {v[2] | v[3], v[2] & v[3]};
    {v[4], v[5]} = {v[4] | v[5], v[4] & v[5]};
    {v[1], v[2]} = {v[1] | v[2], v[1] & v[2]};
    {v[3], v[4]} = {v[3] | v[4], v[3] & v[4]};
    {v[5], v[6]} = {v[5] | v[6], v[5] & v[6]};
    return v;
  endfunction

  // Thermometer code to binary count
  function automatic logic [2:0] count_of(input logic [6:0] at_least);
    logic [2:0] count;
    count[2] = at_least[3];
    count[1] = (at_least[1] & !at_least[3]) | at_least[5];
    count[0] = (at_least[0] & !at_least[1]) | (at_least[2] & !at_least[3]) | (at_least[4] & !at_least[5])
             | at_least[6];
    return count;
  endfunction

  // Pairwise order
  // ahead[i][j] is set when element j ranks before element i. One comparator serves
  // each pair, because j < i ranks first on a tie and j > i only when strictly lower.
  for (genvar i = 0; i < MSB_ELEMENTS; i++) begin : g_order
    for (genvar j = 0; j < MSB_ELEMENTS; j++) begin : g_pair
      if (j < i) begin : g_lower_index
        assign ahead[i][j] = $signed(state[j]) <= $signed(state[i]);
      end else if (j > i) begin : g_higher_index
        assign ahead[i][j] = !ahead[j][i];
      end else begin : g_self
        assign ahead[i][j] = 1'b0;
      end
    end
  end

  // Rank against the MSB code
  // The other 14 elements are counted in two groups of seven. The rank reaches m when
  // some a + b = m has at least a elements ahead in one group and b in the other.
  for (genvar i = 0; i < MSB_ELEMENTS; i++) begin : g_rank
    logic [13:0] others;
    logic [7:0]  low_at_least;
    logic [7:0]  high_at_least;
    logic [63:0] terms;
    logic [3:0]  rank;

    if (i == 0) begin : g_first
      assign others = ahead[i][14:1];
    end else if (i == MSB_ELEMENTS - 1) begin : g_last
      assign others = ahead[i][13:0];
    end else begin : g_middle
      assign others = {ahead[i][14:i+1], ahead[i][i-1:0]};
    end

    assign low_at_least = {sort_seven(others[6:0]), 1'b1};
    assign high_at_least = {sort_seven(others[13:7]), 1'b1};

    for (genvar a = 0; a < 8; a++) begin : g_low
      for (genvar b = 0; b < 8; b++) begin : g_high
        assign terms[8*a + b] = low_at_least[a] & high_at_least[b] & (msb_code == 4'(a + b));
      end
    end

    assign selected[i] = !(|terms);

    // Rank equal to the lower code
    assign rank = {1'b0, count_of(low_at_least[7:1])} + {1'b0, count_of(high_at_least[7:1])};

    assign at_low_code[i] = rank == low_msb_code;
  end

  // Both possible next states
  // The differences wrap in five bits on the way, and the chosen one is exact because
  // every next state lies within +/-14.
  for (genvar i = 0; i < MSB_ELEMENTS; i++) begin : g_next
    assign lowered[i] = $signed(state[i]) - $signed({1'b0, msb_code});
    assign raised[i] = lowered[i] + 5'sd15;
  end

  // The check starts at the first reset, because a simulator may start the states at
  // random values.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    int next_state;
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n === 1'b1 && valid === 1'b1) begin
      for (int i = 0; i < MSB_ELEMENTS; i++) begin
        next_state = $signed(state[i]) - int'(msb_code) + (selected[i] ? 15 : 0);
        assert (next_state >= -14 && next_state <= 14)
          else $error("MSB shaper state %0d leaves +/-14 (%0d)", i, next_state);
      end
    end
  end
`endif

  // State update
  always_ff @(posedge clk) begin
    for (int i = 0; i < MSB_ELEMENTS; i++) begin
      if (!rst_n) begin
        state[i] <= '0;
      end else if (valid) begin
        state[i] <= selected[i] ? raised[i] : lowered[i];
      end
    end
  end

  // Stage 4 registers
  always_ff @(posedge clk) begin
    if (valid) begin
      selection <= selected;
      decided <= boundary ? at_low_code : '0;
    end
  end

endmodule
