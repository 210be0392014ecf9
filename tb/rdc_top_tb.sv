// Testbench of rdc_top, driven and checked cycle by cycle from the model's vectors
module rdc_top_tb;

  localparam int MAX_CYCLES = 1 << 17;
  localparam int MAX_REPORTED = 6;
  localparam int REPORT_SPAN = 3;
  localparam int LATENCY_BOUND = 20;
  localparam int READERS = 4;

  typedef struct packed {
    logic        unused;
    logic        rst_n;
    logic        s_axi_aresetn;
    logic [11:0] s_axi_awaddr;
    logic        s_axi_awvalid;
    logic [31:0] s_axi_wdata;
    logic [3:0]  s_axi_wstrb;
    logic        s_axi_wvalid;
    logic        s_axi_bready;
    logic [11:0] s_axi_araddr;
    logic        s_axi_arvalid;
    logic        s_axi_rready;
    logic [71:0] adc_data;
  } stim_line_t;

  typedef struct packed {
    logic [2:0]  unused;
    logic        check_axi;
    logic        check_codes;
    logic        check_detector;
    logic        check_spare;
    logic [95:0] det_data;
    logic [3:0]  det_valid;
    logic [3:0]  det_sync;
    logic [7:0]  det_sync_phase;
    logic [31:0] vga_code;
    logic [27:0] pi_coarse;
    logic        s_axi_awready;
    logic        s_axi_wready;
    logic        s_axi_bvalid;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_arready;
    logic        s_axi_rvalid;
    logic [1:0]  s_axi_rresp;
    logic [31:0] s_axi_rdata;
  } expect_line_t;

  // Clocks and inputs
  bit clk = 1'b0;
  bit axi_clk = 1'b0;
  real period_ns = 0.68;

  logic        rst_n;
  logic [71:0] adc_data;
  logic        s_axi_aresetn;
  logic [11:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_awvalid;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_arvalid;
  logic        s_axi_rready;
  logic        scan_en;
  logic [20:0] scan_in;

  // Outputs
  logic [31:0] vga_code;
  logic [27:0] pi_coarse;
  logic [95:0] det_data;
  logic [3:0]  det_valid;
  logic [3:0]  det_sync;
  logic [7:0]  det_sync_phase;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic [20:0] scan_out;

  rdc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .adc_data       (adc_data),
    .vga_code       (vga_code),
    .pi_coarse      (pi_coarse),
    .det_data       (det_data),
    .det_valid      (det_valid),
    .det_sync       (det_sync),
    .det_sync_phase (det_sync_phase),
    .axi_clk        (axi_clk),
    .s_axi_aresetn  (s_axi_aresetn),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awprot   (s_axi_awprot),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arprot   (s_axi_arprot),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Vectors
  logic [31:0]  info [16];
  logic [139:0] stim [MAX_CYCLES];
  logic [219:0] expected [MAX_CYCLES];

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
    stim[cycles - 1] = {1'b1, 139'd0};
    if (cycles < MAX_CYCLES) stim[cycles] = {1'b1, 139'd0};
    file = {folder, "/stim.hex"};
    $readmemh(file, stim);
    if (stim[cycles - 1][139] !== 1'b0) bench_fail({file, " is missing or shorter than info.hex says"});
    if (cycles < MAX_CYCLES && stim[cycles][139] !== 1'b1) bench_fail({file, " is longer than info.hex says"});

    expected[cycles - 1] = {3'b111, 217'd0};
    if (cycles < MAX_CYCLES) expected[cycles] = {3'b111, 217'd0};
    file = {folder, "/expect.hex"};
    $readmemh(file, expected);
    if (expected[cycles - 1][219:217] !== 3'b000) bench_fail({file, " is missing or shorter than info.hex says"});
    if (cycles < MAX_CYCLES && expected[cycles][219:217] !== 3'b111) bench_fail({file, " is longer than info.hex says"});
  endtask

  // The manager's inputs may change only with a rising edge of axi_clk
  function automatic logic [65:0] axi_inputs(input stim_line_t line);
    return {line.s_axi_aresetn, line.s_axi_awaddr, line.s_axi_awvalid, line.s_axi_wdata, line.s_axi_wstrb,
            line.s_axi_wvalid, line.s_axi_bready, line.s_axi_araddr, line.s_axi_arvalid, line.s_axi_rready};
  endfunction

  task automatic check_vectors();
    stim_line_t line;
    expect_line_t outputs;

    for (int n = 0; n < cycles; n++) begin
      line = stim_line_t'(stim[n]);
      outputs = expect_line_t'(expected[n]);
      if ($isunknown(stim[n]) || line.unused) bench_fail($sformatf("stim line %0d is malformed", n));
      if ($isunknown(expected[n]) || outputs.unused != 3'b000 || outputs.check_spare)
        bench_fail($sformatf("expect line %0d is malformed", n));
      if (n % 2 == 1 && axi_inputs(line) != axi_inputs(stim_line_t'(stim[n - 1])))
        bench_fail($sformatf("stim line %0d changes an AXI input in the middle of an axi_clk cycle", n));
    end
  endtask

  task automatic apply(input stim_line_t line);
    rst_n = line.rst_n;
    s_axi_aresetn = line.s_axi_aresetn;
    s_axi_awaddr = line.s_axi_awaddr;
    s_axi_awvalid = line.s_axi_awvalid;
    s_axi_wdata = line.s_axi_wdata;
    s_axi_wstrb = line.s_axi_wstrb;
    s_axi_wvalid = line.s_axi_wvalid;
    s_axi_bready = line.s_axi_bready;
    s_axi_araddr = line.s_axi_araddr;
    s_axi_arvalid = line.s_axi_arvalid;
    s_axi_rready = line.s_axi_rready;
    adc_data = line.adc_data;
  endtask

  // Comparison at the end of a cycle
  function automatic void compare(input string port, input logic [31:0] want, input logic [31:0] got);
    if (got !== want) begin
      if (mismatches < MAX_REPORTED)
        $display("MISMATCH cycle %0d: %s expected 0x%0h got 0x%0h", cycle, port, want, got);
      mismatches++;
    end
  endfunction

  task automatic check_outputs(input expect_line_t want);
    if (want.check_axi) begin
      compare("s_axi_awready", 32'(want.s_axi_awready), 32'(s_axi_awready));
      compare("s_axi_wready", 32'(want.s_axi_wready), 32'(s_axi_wready));
      compare("s_axi_bvalid", 32'(want.s_axi_bvalid), 32'(s_axi_bvalid));
      compare("s_axi_bresp", 32'(want.s_axi_bresp), 32'(s_axi_bresp));
      compare("s_axi_arready", 32'(want.s_axi_arready), 32'(s_axi_arready));
      compare("s_axi_rvalid", 32'(want.s_axi_rvalid), 32'(s_axi_rvalid));
      compare("s_axi_rresp", 32'(want.s_axi_rresp), 32'(s_axi_rresp));
      compare("s_axi_rdata", want.s_axi_rdata, s_axi_rdata);
    end

    for (int r = 0; r < READERS; r++) begin
      if (want.check_codes) begin
        compare($sformatf("vga_code reader %0d", r), 32'(want.vga_code[8*r +: 8]), 32'(vga_code[8*r +: 8]));
        compare($sformatf("pi_coarse reader %0d", r), 32'(want.pi_coarse[7*r +: 7]), 32'(pi_coarse[7*r +: 7]));
      end
      if (want.check_detector) begin
        compare($sformatf("det_data reader %0d", r), 32'(want.det_data[24*r +: 24]), 32'(det_data[24*r +: 24]));
        compare($sformatf("det_valid reader %0d", r), 32'(want.det_valid[r]), 32'(det_valid[r]));
        compare($sformatf("det_sync reader %0d", r), 32'(want.det_sync[r]), 32'(det_sync[r]));
        compare($sformatf("det_sync_phase reader %0d", r), 32'(want.det_sync_phase[2*r +: 2]), 32'(det_sync_phase[2*r +: 2]));
      end
    end

    if (mismatches > 0 && first_mismatch < 0) first_mismatch = cycle;
    if (mismatches >= MAX_REPORTED || (first_mismatch >= 0 && cycle >= first_mismatch + REPORT_SPAN))
      bench_fail($sformatf("%0d output mismatches from cycle %0d on", mismatches, first_mismatch));
  endtask

  // Throughput window
  int window_first = 0;
  int window_last = 0;
  longint window_samples = 0;

  // Phase step: two readers see the same stream except for the step
  int step_cycle = 0;
  int stepped_reader = 0;
  int reference_reader = 0;
  int latency = 0;

  task automatic measure();
    logic [6:0] stepped_code;
    logic [6:0] reference_code;

    if (window_last > 0 && cycle >= window_first && cycle <= window_last)
      window_samples += 3 * $countones(det_valid);

    if (step_cycle > 0 && latency == 0 && cycle >= step_cycle) begin
      stepped_code = pi_coarse[7*stepped_reader +: 7];
      reference_code = pi_coarse[7*reference_reader +: 7];
      if (cycle == step_cycle && stepped_code !== reference_code)
        bench_fail($sformatf("pi_coarse of readers %0d and %0d differ before the phase step (0x%0h, 0x%0h)",
                             stepped_reader, reference_reader, stepped_code, reference_code));
      if (cycle > step_cycle && stepped_code !== reference_code) latency = cycle - step_cycle;
    end
  endtask

  task automatic report_figures();
    if (window_last > 0)
      $display("FIGURE samples_per_cycle %0.3f", real'(window_samples) / real'(window_last - window_first + 1));

    if (step_cycle > 0) begin
      if (latency == 0)
        bench_fail($sformatf("pi_coarse of readers %0d and %0d never differed after the phase step", stepped_reader, reference_reader));
      $display("FIGURE loop_latency_cycles %0d", latency);
      $display("loop latency %0d cycles against the bound of %0d", latency, LATENCY_BOUND);
      if (latency > LATENCY_BOUND) bench_fail($sformatf("loop latency %0d cycles exceeds %0d", latency, LATENCY_BOUND));
    end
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
    check_vectors();
    window_first = info[1];
    window_last = info[2];
    step_cycle = info[3];
    stepped_reader = info[4];
    reference_reader = info[5];
    if (window_last > 0 && (window_first > window_last || window_last >= cycles))
      bench_fail($sformatf("throughput window %0d to %0d is not within the run", window_first, window_last));
    if (step_cycle > 0 && (stepped_reader >= READERS || reference_reader >= READERS || stepped_reader == reference_reader
                           || step_cycle >= cycles))
      bench_fail("info.hex describes no valid phase step");
    $display("test %s: %0d cycles at %0.3f ns", test_name, cycles, period_ns);

    fork
      begin
        #((cycles + 100) * period_ns);
        bench_fail("watchdog expired");
      end
    join_none

    // Inputs before edge 0 hold both resets
    apply('0);
    s_axi_awprot = 3'd0;
    s_axi_arprot = 3'd0;
    scan_en = 1'b0;
    scan_in = '0;
    #(period_ns * 0.5);

    // Edge n, stimulus line n, check of expect line n
    for (cycle = 0; cycle < cycles; cycle++) begin
      clk = 1'b1;
      axi_clk = cycle % 2 == 0;
      #(period_ns * 0.1);
      apply(stim_line_t'(stim[cycle]));
      #(period_ns * 0.4);
      clk = 1'b0;
      #(period_ns * 0.4);
      check_outputs(expect_line_t'(expected[cycle]));
      measure();
      #(period_ns * 0.1);
    end

    report_figures();
    $display("test %s: %0d cycles compared", test_name, cycles);
    $display("BENCH PASS");
    $finish;
  end

  // Reset history at the ports
  int core_reset_edges = 0;
  int axi_reset_edges = 0;
  bit core_defined = 1'b0;
  bit axi_defined = 1'b0;
  bit reset_q1 = 1'b0;
  bit reset_active = 1'b0;

  always @(posedge clk) begin
    core_reset_edges <= rst_n === 1'b0 ? core_reset_edges + 1 : 0;
    if (core_reset_edges >= 16) core_defined <= 1'b1;
    reset_q1 <= rst_n !== 1'b1;
    reset_active <= reset_q1;
  end

  always @(posedge axi_clk) begin
    axi_reset_edges <= s_axi_aresetn === 1'b0 ? axi_reset_edges + 1 : 0;
    if (axi_reset_edges >= 4 && core_defined) axi_defined <= 1'b1;
  end

  // Detector outputs
  for (genvar r = 0; r < READERS; r++) begin : g_reader
    assert property (@(posedge clk) disable iff (!core_defined) det_sync[r] |-> det_valid[r])
      else bench_fail($sformatf("det_sync of reader %0d without det_valid", r));
    assert property (@(posedge clk) disable iff (!core_defined) !det_sync[r] |-> det_sync_phase[2*r +: 2] == 2'd0)
      else bench_fail($sformatf("det_sync_phase of reader %0d is not 0 without det_sync", r));
    assert property (@(posedge clk) disable iff (!core_defined) det_sync_phase[2*r +: 2] != 2'd3)
      else bench_fail($sformatf("det_sync_phase of reader %0d is 3", r));
  end

  assert property (@(posedge clk) disable iff (!core_defined) reset_active |=> det_valid == 4'd0)
    else bench_fail("det_valid in the cycle after an edge with the core reset active");

  assert property (@(posedge clk) disable iff (!core_defined)
                   core_reset_edges >= 16 |-> vga_code == {4{8'd128}} && pi_coarse == 28'd0 && det_data == 96'd0
                                              && det_valid == 4'd0 && det_sync == 4'd0 && det_sync_phase == 8'd0)
    else bench_fail("core outputs are not at their reset values after 16 cycles of rst_n low");

  // AXI4-Lite slave
  assert property (@(posedge clk) disable iff (!axi_defined)
                   core_reset_edges >= 4 |-> !s_axi_awready && !s_axi_wready && !s_axi_arready)
    else bench_fail("an AXI READY is high during the core reset");

  assert property (@(posedge axi_clk) disable iff (!axi_defined)
                   axi_reset_edges >= 1 |-> !s_axi_awready && !s_axi_wready && !s_axi_arready)
    else bench_fail("an AXI READY is high during the AXI reset");

  assert property (@(posedge axi_clk) disable iff (!axi_defined) axi_reset_edges >= 2 |-> !s_axi_bvalid && !s_axi_rvalid)
    else bench_fail("an AXI response is valid during the AXI reset");

  assert property (@(posedge axi_clk) disable iff (!axi_defined || s_axi_aresetn !== 1'b1)
                   s_axi_bvalid && !s_axi_bready |=> s_axi_bvalid && $stable(s_axi_bresp))
    else bench_fail("write response changed while BVALID was waiting for BREADY");

  assert property (@(posedge axi_clk) disable iff (!axi_defined || s_axi_aresetn !== 1'b1)
                   s_axi_rvalid && !s_axi_rready |=> s_axi_rvalid && $stable(s_axi_rresp) && $stable(s_axi_rdata))
    else bench_fail("read response changed while RVALID was waiting for RREADY");

  assert property (@(posedge axi_clk) disable iff (!axi_defined) s_axi_bvalid |-> s_axi_bresp inside {2'b00, 2'b10})
    else bench_fail("BRESP is neither OKAY nor SLVERR");

  assert property (@(posedge axi_clk) disable iff (!axi_defined) s_axi_rvalid |-> s_axi_rresp inside {2'b00, 2'b10})
    else bench_fail("RRESP is neither OKAY nor SLVERR");

  assert property (@(posedge axi_clk) disable iff (!axi_defined) s_axi_rvalid && s_axi_rresp == 2'b10 |-> s_axi_rdata == 32'd0)
    else bench_fail("RDATA is not 0 with SLVERR");

endmodule
