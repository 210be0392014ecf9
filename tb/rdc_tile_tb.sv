// Testbench of rdc_tile, driven and checked cycle by cycle from one tile's traces in a whole-top model run
module rdc_tile_tb;

  import rdc_pkg::EQ_TAPS;

  localparam int MAX_CYCLES = 1 << 17;
  localparam int MAX_REPORTED = 6;
  localparam int REPORT_SPAN = 3;

  typedef struct packed {
    logic        unused;
    logic        rst_n;
    logic        clk_en;
    logic [17:0] adc_word;
    logic [5:0]  phase_mu;
    logic [8:0]  xch_interp_in_a;
    logic [8:0]  xch_interp_in_b;
    logic [7:0]  xch_eq_in_a;
    logic [7:0]  xch_eq_in_b;
    logic        lms_restart;
    logic        cfg_we;
    logic [4:0]  cfg_addr;
    logic [15:0] cfg_data;
  } stim_line_t;

  typedef struct packed {
    logic [2:0]  unused;
    logic        check;
    logic [8:0]  xch_interp_out;
    logic [7:0]  xch_eq_out;
    logic [7:0]  eq_sample;
    logic [9:0]  ted_error;
    logic [9:0]  ged_error;
    logic        sync_hit;
    logic [12:0] sync_metric;
    logic        lms_valid;
    logic [3:0]  lms_tap;
    logic [15:0] lms_data;
  } expect_line_t;

  // Clock and inputs
  bit clk = 1'b0;
  real period_ns = 0.68;

  logic        rst_n;
  logic        clk_en;
  logic [1:0]  tile_phase;
  logic [17:0] adc_word;
  logic [5:0]  phase_mu;
  logic [8:0]  xch_interp_in_a;
  logic [8:0]  xch_interp_in_b;
  logic [7:0]  xch_eq_in_a;
  logic [7:0]  xch_eq_in_b;
  logic        lms_restart;
  logic        cfg_we;
  logic [4:0]  cfg_addr;
  logic [15:0] cfg_data;
  logic        scan_en;
  logic [3:0]  scan_in;

  // Outputs
  logic [8:0]  xch_interp_out;
  logic [7:0]  xch_eq_out;
  logic [7:0]  eq_sample;
  logic [9:0]  ted_error;
  logic [9:0]  ged_error;
  logic        sync_hit;
  logic [12:0] sync_metric;
  logic        lms_valid;
  logic [3:0]  lms_tap;
  logic [15:0] lms_data;
  logic [3:0]  scan_out;

  rdc_tile dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .clk_en          (clk_en),
    .tile_phase      (tile_phase),
    .adc_word        (adc_word),
    .phase_mu        (phase_mu),
    .xch_interp_out  (xch_interp_out),
    .xch_interp_in_a (xch_interp_in_a),
    .xch_interp_in_b (xch_interp_in_b),
    .xch_eq_out      (xch_eq_out),
    .xch_eq_in_a     (xch_eq_in_a),
    .xch_eq_in_b     (xch_eq_in_b),
    .eq_sample       (eq_sample),
    .ted_error       (ted_error),
    .ged_error       (ged_error),
    .sync_hit        (sync_hit),
    .sync_metric     (sync_metric),
    .lms_valid       (lms_valid),
    .lms_tap         (lms_tap),
    .lms_data        (lms_data),
    .lms_restart     (lms_restart),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Vectors
  logic [31:0] info [16];
  logic [83:0] stim [MAX_CYCLES];
  logic [83:0] expected [MAX_CYCLES];

  string test_name = "";
  int cycles = 0;
  int cycle = 0;
  int mismatches = 0;
  int first_mismatch = -1;

  task automatic bench_fail(input string reason);
    $display("BENCH FAIL: %s (test %s, cycle %0d)", reason, test_name, cycle);
    $fatal(1, "run stopped");
  endtask

  task automatic load_vectors(input string folder);
    string file;

    for (int i = 0; i < 16; i++) info[i] = 32'hffff_ffff;
    file = {folder, "/info.hex"};
    $readmemh(file, info);
    if (info[15] !== 32'd0) bench_fail({file, " is missing or shorter than 16 lines"});
    cycles = info[0];
    if (cycles < 1 || cycles > MAX_CYCLES) bench_fail($sformatf("%s gives %0d cycles, outside 1 to %0d", file, info[0], MAX_CYCLES));

    // A set top bit marks a line that the file did not fill
    stim[cycles - 1] = {1'b1, 83'd0};
    if (cycles < MAX_CYCLES) stim[cycles] = {1'b1, 83'd0};
    file = {folder, "/stim.hex"};
    $readmemh(file, stim);
    if (stim[cycles - 1][83] !== 1'b0) bench_fail({file, " is missing or shorter than info.hex says"});
    if (cycles < MAX_CYCLES && stim[cycles][83] !== 1'b1) bench_fail({file, " is longer than info.hex says"});

    expected[cycles - 1] = {3'b111, 81'd0};
    if (cycles < MAX_CYCLES) expected[cycles] = {3'b111, 81'd0};
    file = {folder, "/expect.hex"};
    $readmemh(file, expected);
    if (expected[cycles - 1][83:81] !== 3'b000) bench_fail({file, " is missing or shorter than info.hex says"});
    if (cycles < MAX_CYCLES && expected[cycles][83:81] !== 3'b111) bench_fail({file, " is longer than info.hex says"});

    for (int n = 0; n < cycles; n++) begin
      if ($isunknown(stim[n]) || stim[n][83]) bench_fail($sformatf("stim line %0d is malformed", n));
      if ($isunknown(expected[n]) || expected[n][83:81] != 3'b000) bench_fail($sformatf("expect line %0d is malformed", n));
    end
  endtask

  task automatic apply(input stim_line_t line);
    rst_n = line.rst_n;
    clk_en = line.clk_en;
    adc_word = line.adc_word;
    phase_mu = line.phase_mu;
    xch_interp_in_a = line.xch_interp_in_a;
    xch_interp_in_b = line.xch_interp_in_b;
    xch_eq_in_a = line.xch_eq_in_a;
    xch_eq_in_b = line.xch_eq_in_b;
    lms_restart = line.lms_restart;
    cfg_we = line.cfg_we;
    cfg_addr = line.cfg_addr;
    cfg_data = line.cfg_data;
  endtask

  // Comparison at the end of a cycle
  function automatic void compare(input string port, input logic [15:0] want, input logic [15:0] got);
    if (got !== want) begin
      if (mismatches < MAX_REPORTED)
        $display("MISMATCH cycle %0d: %s expected 0x%0h got 0x%0h", cycle, port, want, got);
      mismatches++;
    end
  endfunction

  task automatic check_outputs(input expect_line_t want);
    if (want.check) begin
      compare("xch_interp_out", 16'(want.xch_interp_out), 16'(xch_interp_out));
      compare("xch_eq_out", 16'(want.xch_eq_out), 16'(xch_eq_out));
      compare("eq_sample", 16'(want.eq_sample), 16'(eq_sample));
      compare("ted_error", 16'(want.ted_error), 16'(ted_error));
      compare("ged_error", 16'(want.ged_error), 16'(ged_error));
      compare("sync_hit", 16'(want.sync_hit), 16'(sync_hit));
      compare("sync_metric", 16'(want.sync_metric), 16'(sync_metric));
      compare("lms_valid", 16'(want.lms_valid), 16'(lms_valid));
      compare("lms_tap", 16'(want.lms_tap), 16'(lms_tap));
      compare("lms_data", want.lms_data, lms_data);
    end

    if (mismatches > 0 && first_mismatch < 0) first_mismatch = cycle;
    if (mismatches >= MAX_REPORTED || (first_mismatch >= 0 && cycle >= first_mismatch + REPORT_SPAN))
      bench_fail($sformatf("%0d output mismatches from cycle %0d on", mismatches, first_mismatch));
  endtask

  // Run
  initial begin
    string cases_folder;

    cases_folder = "tests/cases";
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cases=%s", cases_folder));
    if (!$value$plusargs("test=%s", test_name)) bench_fail("no +test=NAME given");
    if (period_ns <= 0.0) bench_fail("+period_ns must be positive");

    load_vectors({cases_folder, "/", test_name});
    if (info[6] > 2) bench_fail($sformatf("info.hex gives tile_phase %0d", info[6]));
    tile_phase = info[6][1:0];
    $display("test %s: tile phase %0d of reader %0d, %0d cycles at %0.3f ns", test_name, info[6], info[7], cycles, period_ns);

    fork
      begin
        #((cycles + 100) * period_ns);
        bench_fail("watchdog expired");
      end
    join_none

    // Inputs before edge 0 hold the reset
    apply('0);
    scan_en = 1'b0;
    scan_in = '0;
    #(period_ns * 0.5);

    // Edge n, stimulus line n, check of expect line n
    for (cycle = 0; cycle < cycles; cycle++) begin
      clk = 1'b1;
      #(period_ns * 0.1);
      apply(stim_line_t'(stim[cycle]));
      #(period_ns * 0.4);
      clk = 1'b0;
      #(period_ns * 0.4);
      check_outputs(expect_line_t'(expected[cycle]));
      #(period_ns * 0.1);
    end

    $display("test %s: %0d cycles compared", test_name, cycles);
    $display("BENCH PASS");
    $finish;
  end

  // Reset history at the ports
  int reset_edges = 0;
  bit defined = 1'b0;

  always @(posedge clk) begin
    reset_edges <= rst_n === 1'b0 ? reset_edges + 1 : 0;
    if (reset_edges >= 16) defined <= 1'b1;
  end

  // Outputs that hold whatever the settings
  assert property (@(posedge clk) disable iff (!defined) xch_eq_out == eq_sample)
    else bench_fail("xch_eq_out and eq_sample differ");

  assert property (@(posedge clk) disable iff (!defined) !lms_valid |-> lms_tap == 4'd0 && lms_data == 16'd0)
    else bench_fail("lms_tap or lms_data is not 0 without lms_valid");

  assert property (@(posedge clk) disable iff (!defined) lms_valid |-> 32'(lms_tap) < EQ_TAPS)
    else bench_fail("lms_tap is beyond the last tap");

  assert property (@(posedge clk) disable iff (!defined) sync_hit |-> $signed(sync_metric) > 0)
    else bench_fail("sync_hit with a metric that no threshold allows");

endmodule
