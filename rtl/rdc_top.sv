// Birchwood-RDC read-channel front end. Four readers, each with three tiles
// that own one sample phase apiece, sit under the reset pipeline, the AXI4-Lite
// slave, its request register, the register file and the actuator control. Tile P of a reader takes
// its siblings' exchange outputs from phases P+1 and P+2 (mod 3), and each
// reader's four scan chains pass through its tiles p0, p1 and p2 in turn.
module rdc_top (
  // Core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // ADC words and analog control codes
  input  logic [71:0] adc_data,
  output logic [31:0] vga_code,
  output logic [27:0] pi_coarse,

  // Detector
  output logic [95:0] det_data,
  output logic [3:0]  det_valid,
  output logic [3:0]  det_sync,
  output logic [7:0]  det_sync_phase,

  // AXI4-Lite
  input  logic        axi_clk,
  input  logic        s_axi_aresetn,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Scan
  input  logic        scan_en,
  input  logic [20:0] scan_in,
  output logic [20:0] scan_out
);

  // Resets
  logic             reset_active;
  logic [3:0]       reader_reset;
  logic [3:0]       tile_rst_n;
  logic             axi_reset;

  // AXI slave to the request register
  logic             slave_axi_reset;
  logic             slave_write_request;
  logic [3:0]       slave_write_reader;
  logic [3:0]       slave_write_global_word;
  logic [8:0]       slave_write_reader_word;
  logic             slave_write_mapped;
  logic             slave_write_tile;
  logic [4:0]       slave_write_cfg_addr;
  logic [31:0]      slave_write_data;
  logic [3:0]       slave_write_strb;
  logic             slave_read_request;
  logic [3:0]       slave_read_reader;
  logic [3:0]       slave_read_global_word;
  logic [8:0]       slave_read_reader_word;
  logic             slave_read_coef;
  logic [3:0]       slave_read_word;
  logic             slave_read_mapped;
  logic [rdc_pkg::EQ_TAPS-1:0] slave_coef_select;

  // Request register to the register file and readers
  logic             write_request;
  logic [3:0]       write_reader;
  logic [3:0]       write_global_word;
  logic [8:0]       write_reader_word;
  logic             write_mapped;
  logic             write_tile;
  logic [4:0]       write_cfg_addr;
  logic [rdc_pkg::EQ_TAPS-1:0] coef_select;
  logic [31:0]      write_data;
  logic [3:0]       write_strb;
  logic             write_ack;
  logic             write_error;
  logic             read_request;
  logic [3:0]       read_reader;
  logic [3:0]       read_global_word;
  logic [8:0]       read_reader_word;
  logic             read_coef;
  logic [3:0]       read_word;
  logic             read_mapped;
  logic             read_ack;
  logic [31:0]      read_data;
  logic             read_error;

  // Actuators
  logic             act_we;
  logic [1:0]       act_wdata;
  logic [1:0]       act_q;
  logic [1:0]       act_refill;
  logic [3:0]       run_tile;
  logic [3:0]       run_top;
  logic [3:0]       refill;
  logic [3:0]       refill_last;

  // Register file to readers
  logic [3:0]       loop_en;
  logic [3:0][3:0]  kp_shift;
  logic [3:0][3:0]  ki_shift;
  logic [3:0][2:0]  pi_delay;
  logic [3:0]       gain_en;
  logic [3:0][2:0]  kg_shift;
  logic [3:0]       lms_en;
  logic [3:0][3:0]  step_shift;
  logic [3:0][3:0]  comp_shift;
  logic [3:0]       freq_we;
  logic [3:0]       cfg_req;
  logic [3:0][15:0] cfg_req_data;
  logic [3:0]       cfg_ready;
  logic             read_sample;
  logic [3:0][23:0] read_value;

  // Readers to tiles
  logic [3:0][17:0] tile_adc_word;
  logic [3:0][5:0]  tile_phase_mu;
  logic [3:0]       tile_lms_restart;
  logic [3:0]       tile_cfg_we;
  logic [3:0][4:0]  tile_cfg_addr;
  logic [3:0][15:0] tile_cfg_data;

  // Tiles to readers, indexed by reader and phase
  logic [3:0][2:0][7:0]  eq_sample;
  logic [3:0][2:0][9:0]  ted_error;
  logic [3:0][2:0][9:0]  ged_error;
  logic [3:0][2:0]       sync_hit;
  logic [3:0][2:0][12:0] sync_metric;
  logic [3:0][2:0]       lms_valid;
  logic [3:0][2:0][3:0]  lms_tap;
  logic [3:0][2:0][15:0] lms_data;

  // Exchange between the tiles of a reader
  logic [3:0][2:0][8:0]  interp;
  logic [3:0][2:0][7:0]  exchange_eq;

  // Scan links between tiles
  logic [3:0][2:0][3:0]  tile_scan;

  // Ignored inputs. The protection bits and the byte offset within a word
  // are not used, and the top's own chains are stitched by the flow.
  logic unused_inputs;

  assign unused_inputs = ^{s_axi_awprot, s_axi_arprot, s_axi_awaddr[1:0], s_axi_araddr[1:0], scan_in[20:16]};

  // Reset pipeline
  rdc_reset_pipe u_reset_pipe (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset_active (reset_active),
    .reader_reset (reader_reset),
    .tile_rst_n   (tile_rst_n)
  );

  // AXI4-Lite slave
  rdc_axi_slave u_axi_slave (
    .axi_clk           (axi_clk),
    .s_axi_aresetn     (s_axi_aresetn),
    .s_axi_awaddr      (s_axi_awaddr[11:2]),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr[11:2]),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .rst_n             (rst_n),
    .axi_reset         (slave_axi_reset),
    .write_request     (slave_write_request),
    .write_reader      (slave_write_reader),
    .write_global_word (slave_write_global_word),
    .write_reader_word (slave_write_reader_word),
    .write_mapped      (slave_write_mapped),
    .write_tile        (slave_write_tile),
    .write_cfg_addr    (slave_write_cfg_addr),
    .write_data        (slave_write_data),
    .write_strb        (slave_write_strb),
    .write_ack         (write_ack),
    .write_error       (write_error),
    .read_request      (slave_read_request),
    .read_reader       (slave_read_reader),
    .read_global_word  (slave_read_global_word),
    .read_reader_word  (slave_read_reader_word),
    .read_coef         (slave_read_coef),
    .read_word         (slave_read_word),
    .read_mapped       (slave_read_mapped),
    .coef_select       (slave_coef_select),
    .read_ack          (read_ack),
    .read_data         (read_data),
    .read_error        (read_error)
  );

  // Request register
  rdc_request_register u_request_register (
    .clk                  (clk),
    .axi_reset_in         (slave_axi_reset),
    .write_request_in     (slave_write_request),
    .write_reader_in      (slave_write_reader),
    .write_global_word_in (slave_write_global_word),
    .write_reader_word_in (slave_write_reader_word),
    .write_mapped_in      (slave_write_mapped),
    .write_tile_in        (slave_write_tile),
    .write_cfg_addr_in    (slave_write_cfg_addr),
    .write_data_in        (slave_write_data),
    .write_strb_in        (slave_write_strb),
    .read_request_in      (slave_read_request),
    .read_reader_in       (slave_read_reader),
    .read_global_word_in  (slave_read_global_word),
    .read_reader_word_in  (slave_read_reader_word),
    .read_coef_in         (slave_read_coef),
    .read_word_in         (slave_read_word),
    .read_mapped_in       (slave_read_mapped),
    .coef_select_in       (slave_coef_select),
    .axi_reset            (axi_reset),
    .write_request        (write_request),
    .write_reader         (write_reader),
    .write_global_word    (write_global_word),
    .write_reader_word    (write_reader_word),
    .write_mapped         (write_mapped),
    .write_tile           (write_tile),
    .write_cfg_addr       (write_cfg_addr),
    .write_data           (write_data),
    .write_strb           (write_strb),
    .read_request         (read_request),
    .read_reader          (read_reader),
    .read_global_word     (read_global_word),
    .read_reader_word     (read_reader_word),
    .read_coef            (read_coef),
    .read_word            (read_word),
    .read_mapped          (read_mapped),
    .coef_select          (coef_select)
  );

  // Register file
  rdc_regfile u_regfile (
    .clk               (clk),
    .reset_active      (reset_active),
    .axi_reset         (axi_reset),
    .scan_en           (scan_en),
    .write_request     (write_request),
    .write_reader      (write_reader),
    .write_global_word (write_global_word),
    .write_reader_word (write_reader_word),
    .write_mapped      (write_mapped),
    .write_tile        (write_tile),
    .write_data        (write_data),
    .write_strb        (write_strb),
    .write_ack         (write_ack),
    .write_error       (write_error),
    .read_request      (read_request),
    .read_reader       (read_reader),
    .read_global_word  (read_global_word),
    .read_reader_word  (read_reader_word),
    .read_coef         (read_coef),
    .read_mapped       (read_mapped),
    .read_ack          (read_ack),
    .read_data         (read_data),
    .read_error        (read_error),
    .act_we            (act_we),
    .act_wdata         (act_wdata),
    .act_q             (act_q),
    .act_refill        (act_refill),
    .loop_en           (loop_en),
    .kp_shift          (kp_shift),
    .ki_shift          (ki_shift),
    .pi_delay          (pi_delay),
    .gain_en           (gain_en),
    .kg_shift          (kg_shift),
    .lms_en            (lms_en),
    .step_shift        (step_shift),
    .comp_shift        (comp_shift),
    .freq_we           (freq_we),
    .cfg_req           (cfg_req),
    .cfg_req_data      (cfg_req_data),
    .cfg_ready         (cfg_ready),
    .read_sample       (read_sample),
    .read_value        (read_value)
  );

  // Actuator control
  rdc_actuator_ctrl u_actuator_ctrl (
    .clk          (clk),
    .reset_active (reset_active),
    .act_we       (act_we),
    .act_wdata    (act_wdata),
    .act_q        (act_q),
    .act_refill   (act_refill),
    .run_tile     (run_tile),
    .run_top      (run_top),
    .refill       (refill),
    .refill_last  (refill_last)
  );

  // Request invariants. They wait until both resets have been applied, so a
  // random start state is not judged. The disable condition reads the resets'
  // values after the edge, so the resets that the register file saw at an edge
  // are also read in each property, as sampled values.
  default disable iff (rst_n !== 1'b1 || reset_active !== 1'b0 || s_axi_aresetn !== 1'b1 || axi_reset !== 1'b0);

  assert property (@(posedge clk)
    !(write_request != write_ack && read_request != read_ack) || axi_reset || reset_active);
  assert property (@(posedge clk)
    write_ack != $past(write_ack) |-> $past(write_request != write_ack || axi_reset || reset_active));
  assert property (@(posedge clk)
    read_ack != $past(read_ack) |-> $past(read_request != read_ack || axi_reset || reset_active));
  assert property (@(posedge clk)
    $onehot0(cfg_req));
  assert property (@(posedge clk)
    run_top[0] == run_top[1] && run_top[2] == run_top[3] && refill[0] == refill[1] && refill[2] == refill[3]);

  // A reader announces its cfg port a cycle ahead. A request it calls ready
  // must land on the port, and one it holds back must yield to an LMS write.
  for (genvar r = 0; r < 4; r++) begin : g_cfg_port
    assert property (@(posedge clk)
      cfg_req[r] |=> tile_cfg_we[r]);
    assert property (@(posedge clk)
      cfg_req[r] && cfg_ready[r] |=> tile_cfg_addr[r] == $past(write_cfg_addr));
    assert property (@(posedge clk)
      cfg_req[r] && !cfg_ready[r] |=> !tile_cfg_addr[r][4]);
  end

  // Scan chains leave through phase 2 of each reader
  always_comb begin
    scan_out = '0;
    for (int r = 0; r < 4; r++) begin
      scan_out[4 * r +: 4] = tile_scan[r][2];
    end
  end

  // Reader 0
  rdc_reader u_reader_r0 (
    .clk              (clk),
    .reset            (reader_reset[0]),
    .scan_en          (scan_en),
    .run              (run_top[0]),
    .run_next         (run_tile[0]),
    .refill           (refill[0]),
    .refill_last      (refill_last[0]),
    .adc_pins         (adc_data[17:0]),
    .loop_en          (loop_en[0]),
    .kp_shift         (kp_shift[0]),
    .ki_shift         (ki_shift[0]),
    .pi_delay         (pi_delay[0]),
    .gain_en          (gain_en[0]),
    .kg_shift         (kg_shift[0]),
    .lms_en           (lms_en[0]),
    .step_shift       (step_shift[0]),
    .comp_shift       (comp_shift[0]),
    .reg_wdata        (write_data[23:0]),
    .reg_wstrb        (write_strb[2:0]),
    .freq_we          (freq_we[0]),
    .cfg_req          (cfg_req[0]),
    .cfg_req_addr     (write_cfg_addr),
    .cfg_req_data     (cfg_req_data[0]),
    .cfg_ready        (cfg_ready[0]),
    .coef_select      (coef_select),
    .read_sample      (read_sample),
    .read_coef        (read_coef),
    .read_word        (read_word),
    .read_value       (read_value[0]),
    .tile_adc_word    (tile_adc_word[0]),
    .tile_phase_mu    (tile_phase_mu[0]),
    .tile_lms_restart (tile_lms_restart[0]),
    .tile_cfg_we      (tile_cfg_we[0]),
    .tile_cfg_addr    (tile_cfg_addr[0]),
    .tile_cfg_data    (tile_cfg_data[0]),
    .tile_eq_sample   (eq_sample[0]),
    .tile_ted_error   (ted_error[0]),
    .tile_ged_error   (ged_error[0]),
    .tile_sync_hit    (sync_hit[0]),
    .tile_sync_metric (sync_metric[0]),
    .tile_lms_valid   (lms_valid[0]),
    .tile_lms_tap     (lms_tap[0]),
    .tile_lms_data    (lms_data[0]),
    .vga_code         (vga_code[7:0]),
    .pi_coarse        (pi_coarse[6:0]),
    .det_data         (det_data[23:0]),
    .det_valid        (det_valid[0]),
    .det_sync         (det_sync[0]),
    .det_sync_phase   (det_sync_phase[1:0])
  );

  rdc_tile u_tile_r0_p0 (
    .clk             (clk),
    .rst_n           (tile_rst_n[0]),
    .clk_en          (run_tile[0]),
    .tile_phase      (2'd0),
    .adc_word        (tile_adc_word[0]),
    .phase_mu        (tile_phase_mu[0]),
    .xch_interp_out  (interp[0][0]),
    .xch_interp_in_a (interp[0][1]),
    .xch_interp_in_b (interp[0][2]),
    .xch_eq_out      (exchange_eq[0][0]),
    .xch_eq_in_a     (exchange_eq[0][1]),
    .xch_eq_in_b     (exchange_eq[0][2]),
    .eq_sample       (eq_sample[0][0]),
    .ted_error       (ted_error[0][0]),
    .ged_error       (ged_error[0][0]),
    .sync_hit        (sync_hit[0][0]),
    .sync_metric     (sync_metric[0][0]),
    .lms_valid       (lms_valid[0][0]),
    .lms_tap         (lms_tap[0][0]),
    .lms_data        (lms_data[0][0]),
    .lms_restart     (tile_lms_restart[0]),
    .cfg_we          (tile_cfg_we[0]),
    .cfg_addr        (tile_cfg_addr[0]),
    .cfg_data        (tile_cfg_data[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (tile_scan[0][0])
  );

  rdc_tile u_tile_r0_p1 (
    .clk             (clk),
    .rst_n           (tile_rst_n[0]),
    .clk_en          (run_tile[0]),
    .tile_phase      (2'd1),
    .adc_word        (tile_adc_word[0]),
    .phase_mu        (tile_phase_mu[0]),
    .xch_interp_out  (interp[0][1]),
    .xch_interp_in_a (interp[0][2]),
    .xch_interp_in_b (interp[0][0]),
    .xch_eq_out      (exchange_eq[0][1]),
    .xch_eq_in_a     (exchange_eq[0][2]),
    .xch_eq_in_b     (exchange_eq[0][0]),
    .eq_sample       (eq_sample[0][1]),
    .ted_error       (ted_error[0][1]),
    .ged_error       (ged_error[0][1]),
    .sync_hit        (sync_hit[0][1]),
    .sync_metric     (sync_metric[0][1]),
    .lms_valid       (lms_valid[0][1]),
    .lms_tap         (lms_tap[0][1]),
    .lms_data        (lms_data[0][1]),
    .lms_restart     (tile_lms_restart[0]),
    .cfg_we          (tile_cfg_we[0]),
    .cfg_addr        (tile_cfg_addr[0]),
    .cfg_data        (tile_cfg_data[0]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan[0][0]),
    .scan_out        (tile_scan[0][1])
  );

  rdc_tile u_tile_r0_p2 (
    .clk             (clk),
    .rst_n           (tile_rst_n[0]),
    .clk_en          (run_tile[0]),
    .tile_phase      (2'd2),
    .adc_word        (tile_adc_word[0]),
    .phase_mu        (tile_phase_mu[0]),
    .xch_interp_out  (interp[0][2]),
    .xch_interp_in_a (interp[0][0]),
    .xch_interp_in_b (interp[0][1]),
    .xch_eq_out      (exchange_eq[0][2]),
    .xch_eq_in_a     (exchange_eq[0][0]),
    .xch_eq_in_b     (exchange_eq[0][1]),
    .eq_sample       (eq_sample[0][2]),
    .ted_error       (ted_error[0][2]),
    .ged_error       (ged_error[0][2]),
    .sync_hit        (sync_hit[0][2]),
    .sync_metric     (sync_metric[0][2]),
    .lms_valid       (lms_valid[0][2]),
    .lms_tap         (lms_tap[0][2]),
    .lms_data        (lms_data[0][2]),
    .lms_restart     (tile_lms_restart[0]),
    .cfg_we          (tile_cfg_we[0]),
    .cfg_addr        (tile_cfg_addr[0]),
    .cfg_data        (tile_cfg_data[0]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan[0][1]),
    .scan_out        (tile_scan[0][2])
  );

  // Reader 1
  rdc_reader u_reader_r1 (
    .clk              (clk),
    .reset            (reader_reset[1]),
    .scan_en          (scan_en),
    .run              (run_top[1]),
    .run_next         (run_tile[1]),
    .refill           (refill[1]),
    .refill_last      (refill_last[1]),
    .adc_pins         (adc_data[35:18]),
    .loop_en          (loop_en[1]),
    .kp_shift         (kp_shift[1]),
    .ki_shift         (ki_shift[1]),
    .pi_delay         (pi_delay[1]),
    .gain_en          (gain_en[1]),
    .kg_shift         (kg_shift[1]),
    .lms_en           (lms_en[1]),
    .step_shift       (step_shift[1]),
    .comp_shift       (comp_shift[1]),
    .reg_wdata        (write_data[23:0]),
    .reg_wstrb        (write_strb[2:0]),
    .freq_we          (freq_we[1]),
    .cfg_req          (cfg_req[1]),
    .cfg_req_addr     (write_cfg_addr),
    .cfg_req_data     (cfg_req_data[1]),
    .cfg_ready        (cfg_ready[1]),
    .coef_select      (coef_select),
    .read_sample      (read_sample),
    .read_coef        (read_coef),
    .read_word        (read_word),
    .read_value       (read_value[1]),
    .tile_adc_word    (tile_adc_word[1]),
    .tile_phase_mu    (tile_phase_mu[1]),
    .tile_lms_restart (tile_lms_restart[1]),
    .tile_cfg_we      (tile_cfg_we[1]),
    .tile_cfg_addr    (tile_cfg_addr[1]),
    .tile_cfg_data    (tile_cfg_data[1]),
    .tile_eq_sample   (eq_sample[1]),
    .tile_ted_error   (ted_error[1]),
    .tile_ged_error   (ged_error[1]),
    .tile_sync_hit    (sync_hit[1]),
    .tile_sync_metric (sync_metric[1]),
    .tile_lms_valid   (lms_valid[1]),
    .tile_lms_tap     (lms_tap[1]),
    .tile_lms_data    (lms_data[1]),
    .vga_code         (vga_code[15:8]),
    .pi_coarse        (pi_coarse[13:7]),
    .det_data         (det_data[47:24]),
    .det_valid        (det_valid[1]),
    .det_sync         (det_sync[1]),
    .det_sync_phase   (det_sync_phase[3:2])
  );

  rdc_tile u_tile_r1_p0 (
    .clk             (clk),
    .rst_n           (tile_rst_n[1]),
    .clk_en          (run_tile[1]),
    .tile_phase      (2'd0),
    .adc_word        (tile_adc_word[1]),
    .phase_mu        (tile_phase_mu[1]),
    .xch_interp_out  (interp[1][0]),
    .xch_interp_in_a (interp[1][1]),
    .xch_interp_in_b (interp[1][2]),
    .xch_eq_out      (exchange_eq[1][0]),
    .xch_eq_in_a     (exchange_eq[1][1]),
    .xch_eq_in_b     (exchange_eq[1][2]),
    .eq_sample       (eq_sample[1][0]),
    .ted_error       (ted_error[1][0]),
    .ged_error       (ged_error[1][0]),
    .sync_hit        (sync_hit[1][0]),
    .sync_metric     (sync_metric[1][0]),
    .lms_valid       (lms_valid[1][0]),
    .lms_tap         (lms_tap[1][0]),
    .lms_data        (lms_data[1][0]),
    .lms_restart     (tile_lms_restart[1]),
    .cfg_we          (tile_cfg_we[1]),
    .cfg_addr        (tile_cfg_addr[1]),
    .cfg_data        (tile_cfg_data[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (tile_scan[1][0])
  );

  rdc_tile u_tile_r1_p1 (
    .clk             (clk),
    .rst_n           (tile_rst_n[1]),
    .clk_en          (run_tile[1]),
    .tile_phase      (2'd1),
    .adc_word        (tile_adc_word[1]),
    .phase_mu        (tile_phase_mu[1]),
    .xch_interp_out  (interp[1][1]),
    .xch_interp_in_a (interp[1][2]),
    .xch_interp_in_b (interp[1][0]),
    .xch_eq_out      (exchange_eq[1][1]),
    .xch_eq_in_a     (exchange_eq[1][2]),
    .xch_eq_in_b     (exchange_eq[1][0]),
    .eq_sample       (eq_sample[1][1]),
    .ted_error       (ted_error[1][1]),
    .ged_error       (ged_error[1][1]),
    .sync_hit        (sync_hit[1][1]),
    .sync_metric     (sync_metric[1][1]),
    .lms_valid       (lms_valid[1][1]),
    .lms_tap         (lms_tap[1][1]),
    .lms_data        (lms_data[1][1]),
    .lms_restart     (tile_lms_restart[1]),
    .cfg_we          (tile_cfg_we[1]),
    .cfg_addr        (tile_cfg_addr[1]),
    .cfg_data        (tile_cfg_data[1]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan[1][0]),
    .scan_out        (tile_scan[1][1])
  );

  rdc_tile u_tile_r1_p2 (
    .clk             (clk),
    .rst_n           (tile_rst_n[1]),
    .clk_en          (run_tile[1]),
    .tile_phase      (2'd2),
    .adc_word        (tile_adc_word[1]),
    .phase_mu        (tile_phase_mu[1]),
    .xch_interp_out  (interp[1][2]),
    .xch_interp_in_a (interp[1][0]),
    .xch_interp_in_b (interp[1][1]),
    .xch_eq_out      (exchange_eq[1][2]),
    .xch_eq_in_a     (exchange_eq[1][0]),
    .xch_eq_in_b     (exchange_eq[1][1]),
    .eq_sample       (eq_sample[1][2]),
    .ted_error       (ted_error[1][2]),
    .ged_error       (ged_error[1][2]),
    .sync_hit        (sync_hit[1][2]),
    .sync_metric     (sync_metric[1][2]),
    .lms_valid       (lms_valid[1][2]),
    .lms_tap         (lms_tap[1][2]),
    .lms_data        (lms_data[1][2]),
    .lms_restart     (tile_lms_restart[1]),
    .cfg_we          (tile_cfg_we[1]),
    .cfg_addr        (tile_cfg_addr[1]),
    .cfg_data        (tile_cfg_data[1]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan[1][1]),
    .scan_out        (tile_scan[1][2])
  );

  // Reader 2
  rdc_reader u_reader_r2 (
    .clk              (clk),
    .reset            (reader_reset[2]),
    .scan_en          (scan_en),
    .run              (run_top[2]),
    .run_next         (run_tile[2]),
    .refill           (refill[2]),
    .refill_last      (refill_last[2]),
    .adc_pins         (adc_data[53:36]),
    .loop_en          (loop_en[2]),
    .kp_shift         (kp_shift[2]),
    .ki_shift         (ki_shift[2]),
    .pi_delay         (pi_delay[2]),
    .gain_en          (gain_en[2]),
    .kg_shift         (kg_shift[2]),
    .lms_en           (lms_en[2]),
    .step_shift       (step_shift[2]),
    .comp_shift       (comp_shift[2]),
    .reg_wdata        (write_data[23:0]),
    .reg_wstrb        (write_strb[2:0]),
    .freq_we          (freq_we[2]),
    .cfg_req          (cfg_req[2]),
    .cfg_req_addr     (write_cfg_addr),
    .cfg_req_data     (cfg_req_data[2]),
    .cfg_ready        (cfg_ready[2]),
    .coef_select      (coef_select),
    .read_sample      (read_sample),
    .read_coef        (read_coef),
    .read_word        (read_word),
    .read_value       (read_value[2]),
    .tile_adc_word    (tile_adc_word[2]),
    .tile_phase_mu    (tile_phase_mu[2]),
    .tile_lms_restart (tile_lms_restart[2]),
    .tile_cfg_we      (tile_cfg_we[2]),
    .tile_cfg_addr    (tile_cfg_addr[2]),
    .tile_cfg_data    (tile_cfg_data[2]),
    .tile_eq_sample   (eq_sample[2]),
    .tile_ted_error   (ted_error[2]),
    .tile_ged_error   (ged_error[2]),
    .tile_sync_hit    (sync_hit[2]),
    .tile_sync_metric (sync_metric[2]),
    .tile_lms_valid   (lms_valid[2]),
    .tile_lms_tap     (lms_tap[2]),
    .tile_lms_data    (lms_data[2]),
    .vga_code         (vga_code[23:16]),
    .pi_coarse        (pi_coarse[20:14]),
    .det_data         (det_data[71:48]),
    .det_valid        (det_valid[2]),
    .det_sync         (det_sync[2]),
    .det_sync_phase   (det_sync_phase[5:4])
  );

  rdc_tile u_tile_r2_p0 (
    .clk             (clk),
    .rst_n           (tile_rst_n[2]),
    .clk_en          (run_tile[2]),
    .tile_phase      (2'd0),
    .adc_word        (tile_adc_word[2]),
    .phase_mu        (tile_phase_mu[2]),
    .xch_interp_out  (interp[2][0]),
    .xch_interp_in_a (interp[2][1]),
    .xch_interp_in_b (interp[2][2]),
    .xch_eq_out      (exchange_eq[2][0]),
    .xch_eq_in_a     (exchange_eq[2][1]),
    .xch_eq_in_b     (exchange_eq[2][2]),
    .eq_sample       (eq_sample[2][0]),
    .ted_error       (ted_error[2][0]),
    .ged_error       (ged_error[2][0]),
    .sync_hit        (sync_hit[2][0]),
    .sync_metric     (sync_metric[2][0]),
    .lms_valid       (lms_valid[2][0]),
    .lms_tap         (lms_tap[2][0]),
    .lms_data        (lms_data[2][0]),
    .lms_restart     (tile_lms_restart[2]),
    .cfg_we          (tile_cfg_we[2]),
    .cfg_addr        (tile_cfg_addr[2]),
    .cfg_data        (tile_cfg_data[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (tile_scan[2][0])
  );

  rdc_tile u_tile_r2_p1 (
    .clk             (clk),
    .rst_n           (tile_rst_n[2]),
    .clk_en          (run_tile[2]),
    .tile_phase      (2'd1),
    .adc_word        (tile_adc_word[2]),
    .phase_mu        (tile_phase_mu[2]),
    .xch_interp_out  (interp[2][1]),
    .xch_interp_in_a (interp[2][2]),
    .xch_interp_in_b (interp[2][0]),
    .xch_eq_out      (exchange_eq[2][1]),
    .xch_eq_in_a     (exchange_eq[2][2]),
    .xch_eq_in_b     (exchange_eq[2][0]),
    .eq_sample       (eq_sample[2][1]),
    .ted_error       (ted_error[2][1]),
    .ged_error       (ged_error[2][1]),
    .sync_hit        (sync_hit[2][1]),
    .sync_metric     (sync_metric[2][1]),
    .lms_valid       (lms_valid[2][1]),
    .lms_tap         (lms_tap[2][1]),
    .lms_data        (lms_data[2][1]),
    .lms_restart     (tile_lms_restart[2]),
    .cfg_we          (tile_cfg_we[2]),
    .cfg_addr        (tile_cfg_addr[2]),
    .cfg_data        (tile_cfg_data[2]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan[2][0]),
    .scan_out        (tile_scan[2][1])
  );

  rdc_tile u_tile_r2_p2 (
    .clk             (clk),
    .rst_n           (tile_rst_n[2]),
    .clk_en          (run_tile[2]),
    .tile_phase      (2'd2),
    .adc_word        (tile_adc_word[2]),
    .phase_mu        (tile_phase_mu[2]),
    .xch_interp_out  (interp[2][2]),
    .xch_interp_in_a (interp[2][0]),
    .xch_interp_in_b (interp[2][1]),
    .xch_eq_out      (exchange_eq[2][2]),
    .xch_eq_in_a     (exchange_eq[2][0]),
    .xch_eq_in_b     (exchange_eq[2][1]),
    .eq_sample       (eq_sample[2][2]),
    .ted_error       (ted_error[2][2]),
    .ged_error       (ged_error[2][2]),
    .sync_hit        (sync_hit[2][2]),
    .sync_metric     (sync_metric[2][2]),
    .lms_valid       (lms_valid[2][2]),
    .lms_tap         (lms_tap[2][2]),
    .lms_data        (lms_data[2][2]),
    .lms_restart     (tile_lms_restart[2]),
    .cfg_we          (tile_cfg_we[2]),
    .cfg_addr        (tile_cfg_addr[2]),
    .cfg_data        (tile_cfg_data[2]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan[2][1]),
    .scan_out        (tile_scan[2][2])
  );

  // Reader 3
  rdc_reader u_reader_r3 (
    .clk              (clk),
    .reset            (reader_reset[3]),
    .scan_en          (scan_en),
    .run              (run_top[3]),
    .run_next         (run_tile[3]),
    .refill           (refill[3]),
    .refill_last      (refill_last[3]),
    .adc_pins         (adc_data[71:54]),
    .loop_en          (loop_en[3]),
    .kp_shift         (kp_shift[3]),
    .ki_shift         (ki_shift[3]),
    .pi_delay         (pi_delay[3]),
    .gain_en          (gain_en[3]),
    .kg_shift         (kg_shift[3]),
    .lms_en           (lms_en[3]),
    .step_shift       (step_shift[3]),
    .comp_shift       (comp_shift[3]),
    .reg_wdata        (write_data[23:0]),
    .reg_wstrb        (write_strb[2:0]),
    .freq_we          (freq_we[3]),
    .cfg_req          (cfg_req[3]),
    .cfg_req_addr     (write_cfg_addr),
    .cfg_req_data     (cfg_req_data[3]),
    .cfg_ready        (cfg_ready[3]),
    .coef_select      (coef_select),
    .read_sample      (read_sample),
    .read_coef        (read_coef),
    .read_word        (read_word),
    .read_value       (read_value[3]),
    .tile_adc_word    (tile_adc_word[3]),
    .tile_phase_mu    (tile_phase_mu[3]),
    .tile_lms_restart (tile_lms_restart[3]),
    .tile_cfg_we      (tile_cfg_we[3]),
    .tile_cfg_addr    (tile_cfg_addr[3]),
    .tile_cfg_data    (tile_cfg_data[3]),
    .tile_eq_sample   (eq_sample[3]),
    .tile_ted_error   (ted_error[3]),
    .tile_ged_error   (ged_error[3]),
    .tile_sync_hit    (sync_hit[3]),
    .tile_sync_metric (sync_metric[3]),
    .tile_lms_valid   (lms_valid[3]),
    .tile_lms_tap     (lms_tap[3]),
    .tile_lms_data    (lms_data[3]),
    .vga_code         (vga_code[31:24]),
    .pi_coarse        (pi_coarse[27:21]),
    .det_data         (det_data[95:72]),
    .det_valid        (det_valid[3]),
    .det_sync         (det_sync[3]),
    .det_sync_phase   (det_sync_phase[7:6])
  );

  rdc_tile u_tile_r3_p0 (
    .clk             (clk),
    .rst_n           (tile_rst_n[3]),
    .clk_en          (run_tile[3]),
    .tile_phase      (2'd0),
    .adc_word        (tile_adc_word[3]),
    .phase_mu        (tile_phase_mu[3]),
    .xch_interp_out  (interp[3][0]),
    .xch_interp_in_a (interp[3][1]),
    .xch_interp_in_b (interp[3][2]),
    .xch_eq_out      (exchange_eq[3][0]),
    .xch_eq_in_a     (exchange_eq[3][1]),
    .xch_eq_in_b     (exchange_eq[3][2]),
    .eq_sample       (eq_sample[3][0]),
    .ted_error       (ted_error[3][0]),
    .ged_error       (ged_error[3][0]),
    .sync_hit        (sync_hit[3][0]),
    .sync_metric     (sync_metric[3][0]),
    .lms_valid       (lms_valid[3][0]),
    .lms_tap         (lms_tap[3][0]),
    .lms_data        (lms_data[3][0]),
    .lms_restart     (tile_lms_restart[3]),
    .cfg_we          (tile_cfg_we[3]),
    .cfg_addr        (tile_cfg_addr[3]),
    .cfg_data        (tile_cfg_data[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (tile_scan[3][0])
  );

  rdc_tile u_tile_r3_p1 (
    .clk             (clk),
    .rst_n           (tile_rst_n[3]),
    .clk_en          (run_tile[3]),
    .tile_phase      (2'd1),
    .adc_word        (tile_adc_word[3]),
    .phase_mu        (tile_phase_mu[3]),
    .xch_interp_out  (interp[3][1]),
    .xch_interp_in_a (interp[3][2]),
    .xch_interp_in_b (interp[3][0]),
    .xch_eq_out      (exchange_eq[3][1]),
    .xch_eq_in_a     (exchange_eq[3][2]),
    .xch_eq_in_b     (exchange_eq[3][0]),
    .eq_sample       (eq_sample[3][1]),
    .ted_error       (ted_error[3][1]),
    .ged_error       (ged_error[3][1]),
    .sync_hit        (sync_hit[3][1]),
    .sync_metric     (sync_metric[3][1]),
    .lms_valid       (lms_valid[3][1]),
    .lms_tap         (lms_tap[3][1]),
    .lms_data        (lms_data[3][1]),
    .lms_restart     (tile_lms_restart[3]),
    .cfg_we          (tile_cfg_we[3]),
    .cfg_addr        (tile_cfg_addr[3]),
    .cfg_data        (tile_cfg_data[3]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan[3][0]),
    .scan_out        (tile_scan[3][1])
  );

  rdc_tile u_tile_r3_p2 (
    .clk             (clk),
    .rst_n           (tile_rst_n[3]),
    .clk_en          (run_tile[3]),
    .tile_phase      (2'd2),
    .adc_word        (tile_adc_word[3]),
    .phase_mu        (tile_phase_mu[3]),
    .xch_interp_out  (interp[3][2]),
    .xch_interp_in_a (interp[3][0]),
    .xch_interp_in_b (interp[3][1]),
    .xch_eq_out      (exchange_eq[3][2]),
    .xch_eq_in_a     (exchange_eq[3][0]),
    .xch_eq_in_b     (exchange_eq[3][1]),
    .eq_sample       (eq_sample[3][2]),
    .ted_error       (ted_error[3][2]),
    .ged_error       (ged_error[3][2]),
    .sync_hit        (sync_hit[3][2]),
    .sync_metric     (sync_metric[3][2]),
    .lms_valid       (lms_valid[3][2]),
    .lms_tap         (lms_tap[3][2]),
    .lms_data        (lms_data[3][2]),
    .lms_restart     (tile_lms_restart[3]),
    .cfg_we          (tile_cfg_we[3]),
    .cfg_addr        (tile_cfg_addr[3]),
    .cfg_data        (tile_cfg_data[3]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan[3][1]),
    .scan_out        (tile_scan[3][2])
  );

endmodule
