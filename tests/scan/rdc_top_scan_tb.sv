// Scan shift through the 21 chains of the placed rdc_top netlist, with the tiles' netlists inside
module rdc_top_scan_tb;

  bit          clk;
  logic        scan_en;
  logic [20:0] scan_in;
  logic [20:0] scan_out;

  scan_shift #(.CHAINS(21)) u_shift (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Both clock ports run the shift clock, in phase. Resets stay released and AXI idle.
  rdc_top dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .adc_data       (72'd0),
    .vga_code       (),
    .pi_coarse      (),
    .det_data       (),
    .det_valid      (),
    .det_sync       (),
    .det_sync_phase (),
    .axi_clk        (clk),
    .s_axi_aresetn  (1'b1),
    .s_axi_awaddr   (12'd0),
    .s_axi_awprot   (3'd0),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (),
    .s_axi_wdata    (32'd0),
    .s_axi_wstrb    (4'd0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (),
    .s_axi_bresp    (),
    .s_axi_bvalid   (),
    .s_axi_bready   (1'b0),
    .s_axi_araddr   (12'd0),
    .s_axi_arprot   (3'd0),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (),
    .s_axi_rdata    (),
    .s_axi_rresp    (),
    .s_axi_rvalid   (),
    .s_axi_rready   (1'b0),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
