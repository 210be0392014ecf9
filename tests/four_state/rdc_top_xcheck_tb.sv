// Four-state run of rdc_top from power-up X through both resets
module rdc_top_xcheck_tb;

  localparam real PERIOD_NS = 0.68;
  localparam int SETTLE_CYCLES = 16;
  localparam int RUN_CYCLES = 320;
  localparam int READERS = 4;
  localparam logic [11:0] SCRATCH_ADDR = 12'h00C;
  localparam logic [11:0] ID_ADDR = 12'h000;

  typedef enum int {
    DET_VALID, DET_SYNC, DET_SYNC_PHASE, VGA_CODE, PI_COARSE,
    AWREADY, WREADY, BVALID, BRESP, ARREADY, RVALID, RRESP,
    DET_DATA, RDATA, ITEMS
  } item_t;

  // Clocks and inputs
  bit clk = 1'b0;
  bit axi_clk = 1'b0;

  logic        rst_n;
  logic [71:0] adc_data = '0;
  logic        s_axi_aresetn;
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0]  s_axi_awprot = '0;
  logic        s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0]  s_axi_arprot = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_rready = 1'b0;
  logic        scan_en = 1'b0;
  logic [20:0] scan_in = '0;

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

  // Unknown outputs by item
  string item_name [ITEMS] = '{
    "det_valid", "det_sync", "det_sync_phase", "vga_code", "pi_coarse",
    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp", "s_axi_arready", "s_axi_rvalid", "s_axi_rresp",
    "det_data while det_valid", "s_axi_rdata while s_axi_rvalid"
  };
  int watched [ITEMS];
  int unknown [ITEMS];
  int first_unknown [ITEMS];

  function automatic void watch(item_t item, logic is_unknown, int cycle);
    watched[item]++;
    if (is_unknown) begin
      if (unknown[item] == 0) first_unknown[item] = cycle;
      unknown[item]++;
    end
  endfunction

  task automatic watch_outputs(int cycle);
    watch(DET_VALID, $isunknown(det_valid), cycle);
    watch(DET_SYNC, $isunknown(det_sync), cycle);
    watch(DET_SYNC_PHASE, $isunknown(det_sync_phase), cycle);
    watch(VGA_CODE, $isunknown(vga_code), cycle);
    watch(PI_COARSE, $isunknown(pi_coarse), cycle);
    watch(AWREADY, $isunknown(s_axi_awready), cycle);
    watch(WREADY, $isunknown(s_axi_wready), cycle);
    watch(BVALID, $isunknown(s_axi_bvalid), cycle);
    watch(BRESP, $isunknown(s_axi_bresp), cycle);
    watch(ARREADY, $isunknown(s_axi_arready), cycle);
    watch(RVALID, $isunknown(s_axi_rvalid), cycle);
    watch(RRESP, $isunknown(s_axi_rresp), cycle);
    for (int reader = 0; reader < READERS; reader++) begin
      if (det_valid[reader] === 1'b1) watch(DET_DATA, $isunknown(det_data[24*reader +: 24]), cycle);
    end
    if (s_axi_rvalid === 1'b1) watch(RDATA, $isunknown(s_axi_rdata), cycle);
  endtask

  // One write to SCRATCH, then one read of ID, once both resets have ended
  bit aw_done = 1'b0;
  bit w_done = 1'b0;
  bit b_done = 1'b0;
  bit ar_done = 1'b0;
  bit r_done = 1'b0;
  int axi_start = 0;

  // Handshakes seen at the coming axi_clk edge
  task automatic sample_handshakes();
    if (s_axi_awvalid && s_axi_awready === 1'b1) aw_done = 1'b1;
    if (s_axi_wvalid && s_axi_wready === 1'b1) w_done = 1'b1;
    if (s_axi_bready && s_axi_bvalid === 1'b1) b_done = 1'b1;
    if (s_axi_arvalid && s_axi_arready === 1'b1) ar_done = 1'b1;
    if (s_axi_rready && s_axi_rvalid === 1'b1) r_done = 1'b1;
  endtask

  task automatic drive_axi(int cycle);
    bit writing;
    bit reading;

    writing = cycle >= axi_start && !b_done;
    reading = b_done && !r_done;
    s_axi_awaddr = SCRATCH_ADDR;
    s_axi_wdata = 32'h5A5A_C3C3;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = writing && !aw_done;
    s_axi_wvalid = writing && !w_done;
    s_axi_bready = writing && aw_done && w_done;
    s_axi_araddr = ID_ADDR;
    s_axi_arvalid = reading && !ar_done;
    s_axi_rready = reading && ar_done;
  endtask

  // Run
  initial begin
    int reset_cycles;
    int failed;
    int passed;

    reset_cycles = 20;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    axi_start = reset_cycles + 4;
    rst_n = reset_cycles == 0;
    s_axi_aresetn = reset_cycles == 0;
    foreach (watched[item]) begin
      watched[item] = 0;
      unknown[item] = 0;
      first_unknown[item] = -1;
    end
    $display("rdc_top from power-up X: resets low for %0d cycles, outputs watched from cycle %0d to %0d",
             reset_cycles, SETTLE_CYCLES, RUN_CYCLES - 1);
    #(PERIOD_NS * 0.5);

    // Edge n, inputs after it, outputs watched before edge n+1
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      clk = 1'b1;
      axi_clk = cycle % 2 == 0;
      #(PERIOD_NS * 0.1);
      rst_n = cycle >= reset_cycles;
      s_axi_aresetn = cycle >= reset_cycles;
      adc_data = {$urandom, $urandom, $urandom};
      if (cycle % 2 == 0) drive_axi(cycle);
      #(PERIOD_NS * 0.4);
      clk = 1'b0;
      #(PERIOD_NS * 0.4);
      if (cycle >= SETTLE_CYCLES) watch_outputs(cycle);
      if (cycle % 2 == 1) sample_handshakes();
      #(PERIOD_NS * 0.1);
    end

    // Results
    passed = 0;
    failed = 0;
    for (int item = 0; item < ITEMS; item++) begin
      if (watched[item] == 0) begin
        $display("FAIL  %s: never watched, the run did not reach it", item_name[item]);
        failed++;
      end else if (unknown[item] != 0) begin
        $display("FAIL  %s: unknown in %0d of %0d cycles, first in cycle %0d",
                 item_name[item], unknown[item], watched[item], first_unknown[item]);
        failed++;
      end else begin
        $display("PASS  %s: known in all %0d cycles watched", item_name[item], watched[item]);
        passed++;
      end
    end
    if (b_done && r_done) begin
      $display("PASS  axi transfers: one write and one read completed");
      passed++;
    end else begin
      $display("FAIL  axi transfers: write response %0s, read data %0s", b_done ? "seen" : "missing", r_done ? "seen" : "missing");
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("unknown control outputs after reset");
    $finish;
  end

endmodule
