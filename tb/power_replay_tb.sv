`timescale 1ns/1ps

// Replay of one bench run's vectors into the netlists of dem_top, with the top-level testbench's port timing,
// and a record of the switching activity from a given time to the end of the run. Outputs are compared where
// the vectors give them, so that a netlist run that strays from the model shows up.
module power_replay_tb;

  localparam int PERIOD_PS = 1111;
  localparam int HALF_PERIOD_PS = 555;
  localparam int RING_PERIOD_PS = 10000;
  localparam int RING_EDGE_PS = 8889;
  localparam int RING_HIGH_PS = 5000;
  localparam int CORE_INPUT_PS = 100;
  localparam int CORE_CHECK_PS = 200;
  localparam int RING_INPUT_PS = 1000;
  localparam int RING_CHECK_PS = 300;
  localparam int RESET_ASSERT_PS = 50;
  localparam int MAX_LINES = 8192;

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

  // vectors
  logic         core_rst_n[MAX_LINES];
  logic [511:0] core_samples[MAX_LINES];
  logic         core_obs_valid[MAX_LINES];
  logic [47:0]  core_obs_err[MAX_LINES];
  logic [863:0] core_dac[MAX_LINES];
  bit           core_dac_known[MAX_LINES];
  logic [3:0]   ring_inputs[MAX_LINES];
  int           core_count;
  int           ring_count;
  int           mismatches;
  int           checked;
  string        test_name;
  string        saif_path;
  real          from_ns;

  function automatic bit all_digits(string text);
    for (int i = 0; i < text.len(); i++) begin
      if (text.getc(i) == "x")
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic load_core(string path);
    int           file;
    string        line;
    string        expected;
    string        channel;
    string        live;
    logic [3:0]   reset_field;
    logic [3:0]   valid_field;
    int           fields;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "REPLAY cannot open %s", path);
    core_count = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line.getc(0) == "#")
        continue;
      if (core_count == MAX_LINES)
        $fatal(1, "REPLAY %s has more than %0d lines", path, MAX_LINES);
      fields = $sscanf(line, "%h %h %h %h | %s %s %s", reset_field, core_samples[core_count], valid_field,
                       core_obs_err[core_count], expected, channel, live);
      if (fields != 7)
        $fatal(1, "REPLAY %s line %0d has %0d fields", path, core_count + 1, fields);
      core_rst_n[core_count] = reset_field[0];
      core_obs_valid[core_count] = valid_field[0];
      core_dac_known[core_count] = all_digits(expected);
      core_dac[core_count] = '0;
      if (core_dac_known[core_count])
        void'($sscanf(expected, "%h", core_dac[core_count]));
      core_count++;
    end
    $fclose(file);
  endtask

  task automatic load_ring(string path);
    int         file;
    string      line;
    string      serial_out;
    logic [3:0] reset_field;
    logic [3:0] serial_field;
    logic [3:0] shift_field;
    logic [3:0] update_field;
    int         fields;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "REPLAY cannot open %s", path);
    ring_count = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line.getc(0) == "#")
        continue;
      if (ring_count == MAX_LINES)
        $fatal(1, "REPLAY %s has more than %0d lines", path, MAX_LINES);
      fields = $sscanf(line, "%h %h %h %h | %s", reset_field, serial_field, shift_field, update_field, serial_out);
      if (fields != 5)
        $fatal(1, "REPLAY %s line %0d has %0d fields", path, ring_count + 1, fields);
      ring_inputs[ring_count] = {reset_field[0], serial_field[0], shift_field[0], update_field[0]};
      ring_count++;
    end
    $fclose(file);
  endtask

  task automatic wait_until(longint target_ps);
    real now_ns;
    now_ns = $realtime;
    if (real'(target_ps) / 1000.0 > now_ns)
      #(real'(target_ps) / 1000.0 - now_ns);
  endtask

  function automatic void apply_ring(int k);
    {ring_rst_n, ring_si, ring_shift, ring_update} = ring_inputs[k];
  endfunction

  // clocks
  initial begin
    clk = 1'b0;
    for (longint n = 1; ; n++) begin
      wait_until(PERIOD_PS * n);
      clk = 1'b1;
      wait_until(PERIOD_PS * n + HALF_PERIOD_PS);
      clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    for (longint k = 0; ; k++) begin
      wait_until(RING_PERIOD_PS * k + RING_EDGE_PS);
      ring_clk = 1'b1;
      wait_until(RING_PERIOD_PS * k + RING_EDGE_PS + RING_HIGH_PS);
      ring_clk = 1'b0;
    end
  end

  // ring player
  initial begin
    wait_until(RESET_ASSERT_PS + 1);
    for (int k = 1; k < ring_count; k++) begin
      wait_until(RING_PERIOD_PS * (longint'(k) - 1) + RING_EDGE_PS + RING_INPUT_PS);
      apply_ring(k);
    end
  end

  // activity record
  initial begin
    if (!$value$plusargs("activity=%s", saif_path))
      $fatal(1, "REPLAY no +activity=<file> given");
    from_ns = 0.0;
    void'($value$plusargs("activity_from_ns=%f", from_ns));
    #(from_ns);
    $dumpfile(saif_path);
    $dumpvars(0, dut);
  end

  // core player and output check
  initial begin
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    sample_data = '0;
    obs_valid = 1'b0;
    obs_err = '0;
    ring_si = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mismatches = 0;
    checked = 0;
    if (!$value$plusargs("test=%s", test_name))
      $fatal(1, "REPLAY no +test=<run> given");
    load_core({"tests/cases/", test_name, ".core.hex"});
    load_ring({"tests/cases/", test_name, ".ring.hex"});

    // Both resets fall after time zero, as in the top-level testbench.
    wait_until(RESET_ASSERT_PS);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    apply_ring(0);

    for (int n = 1; n <= core_count; n++) begin
      wait_until(PERIOD_PS * (longint'(n) - 1) + CORE_INPUT_PS);
      rst_n = core_rst_n[n - 1];
      sample_data = core_samples[n - 1];
      obs_valid = core_obs_valid[n - 1];
      obs_err = core_obs_err[n - 1];
      wait_until(PERIOD_PS * longint'(n) - CORE_CHECK_PS);
      if (core_dac_known[n - 1]) begin
        checked++;
        if (dac_elem != core_dac[n - 1]) begin
          mismatches++;
          if (mismatches <= 5)
            $display("REPLAY MISMATCH cycle %0d dac_elem", n);
        end
      end
    end
    $display("REPLAY DONE test=%s cycles %0d ring_cycles %0d checked %0d mismatches %0d", test_name, core_count,
             ring_count, checked, mismatches);
    $finish;
  end

endmodule
