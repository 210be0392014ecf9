// Four-state run of rdc_tile from power-up X through reset
module rdc_tile_xcheck_tb;

  localparam real PERIOD_NS = 0.68;
  localparam int SETTLE_CYCLES = 16;
  localparam int RUN_CYCLES = 200;
  localparam int RESTART_CYCLE = 40;

  typedef enum int {
    XCH_INTERP_OUT, XCH_EQ_OUT, EQ_SAMPLE, TED_ERROR, GED_ERROR, SYNC_HIT, SYNC_METRIC,
    LMS_VALID, LMS_TAP, LMS_DATA, SCAN_OUT, ITEMS
  } item_t;

  // Clock and inputs
  bit clk = 1'b0;

  logic        rst_n;
  logic        clk_en = 1'b1;
  logic [1:0]  tile_phase = 2'd1;
  logic [17:0] adc_word = '0;
  logic [5:0]  phase_mu = '0;
  logic [8:0]  xch_interp_in_a = '0;
  logic [8:0]  xch_interp_in_b = '0;
  logic [7:0]  xch_eq_in_a = '0;
  logic [7:0]  xch_eq_in_b = '0;
  logic        lms_restart = 1'b0;
  logic        cfg_we = 1'b0;
  logic [4:0]  cfg_addr = '0;
  logic [15:0] cfg_data = '0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;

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

  // Unknown outputs by item
  string item_name [ITEMS] = '{
    "xch_interp_out", "xch_eq_out", "eq_sample", "ted_error", "ged_error", "sync_hit", "sync_metric",
    "lms_valid", "lms_tap", "lms_data", "scan_out"
  };
  int unknown [ITEMS];
  int first_unknown [ITEMS];
  int watched = 0;
  int lms_words = 0;

  function automatic void watch(item_t item, logic is_unknown, int cycle);
    if (is_unknown) begin
      if (unknown[item] == 0) first_unknown[item] = cycle;
      unknown[item]++;
    end
  endfunction

  task automatic watch_outputs(int cycle);
    watched++;
    watch(XCH_INTERP_OUT, $isunknown(xch_interp_out), cycle);
    watch(XCH_EQ_OUT, $isunknown(xch_eq_out), cycle);
    watch(EQ_SAMPLE, $isunknown(eq_sample), cycle);
    watch(TED_ERROR, $isunknown(ted_error), cycle);
    watch(GED_ERROR, $isunknown(ged_error), cycle);
    watch(SYNC_HIT, $isunknown(sync_hit), cycle);
    watch(SYNC_METRIC, $isunknown(sync_metric), cycle);
    watch(LMS_VALID, $isunknown(lms_valid), cycle);
    watch(LMS_TAP, $isunknown(lms_tap), cycle);
    watch(LMS_DATA, $isunknown(lms_data), cycle);
    watch(SCAN_OUT, $isunknown(scan_out), cycle);
    if (lms_valid === 1'b1) lms_words++;
  endtask

  // Run
  initial begin
    int reset_cycles;
    int failed;
    int passed;

    reset_cycles = 20;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    rst_n = reset_cycles == 0;
    foreach (unknown[item]) begin
      unknown[item] = 0;
      first_unknown[item] = -1;
    end
    $display("rdc_tile from power-up X: reset low for %0d cycles, outputs watched from cycle %0d to %0d",
             reset_cycles, SETTLE_CYCLES, RUN_CYCLES - 1);
    #(PERIOD_NS * 0.5);

    // The sibling samples are random but known, and one LMS batch of 32 is started.
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      clk = 1'b1;
      #(PERIOD_NS * 0.1);
      rst_n = cycle >= reset_cycles;
      adc_word = 18'($urandom);
      phase_mu = 6'($urandom);
      xch_interp_in_a = 9'($urandom);
      xch_interp_in_b = 9'($urandom);
      xch_eq_in_a = 8'($urandom);
      xch_eq_in_b = 8'($urandom);
      lms_restart = cycle == reset_cycles + RESTART_CYCLE;
      #(PERIOD_NS * 0.4);
      clk = 1'b0;
      #(PERIOD_NS * 0.4);
      if (cycle >= SETTLE_CYCLES) watch_outputs(cycle);
      #(PERIOD_NS * 0.1);
    end

    // Results
    passed = 0;
    failed = 0;
    for (int item = 0; item < ITEMS; item++) begin
      if (unknown[item] != 0) begin
        $display("FAIL  %s: unknown in %0d of %0d cycles, first in cycle %0d",
                 item_name[item], unknown[item], watched, first_unknown[item]);
        failed++;
      end else begin
        $display("PASS  %s: known in all %0d cycles watched", item_name[item], watched);
        passed++;
      end
    end
    if (lms_words > 0) begin
      $display("PASS  lms batch: %0d gradient words sent", lms_words);
      passed++;
    end else begin
      $display("FAIL  lms batch: no gradient word sent after the restart");
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("unknown outputs after reset");
    $finish;
  end

endmodule
