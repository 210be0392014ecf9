// Scan shift through the four chains of the placed rdc_tile netlist
module rdc_tile_scan_tb;

  bit         clk;
  logic       scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  scan_shift #(.CHAINS(4)) u_shift (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // The datapath clock enable stays low, so its clock gate opens through the test enable alone.
  rdc_tile dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .clk_en          (1'b0),
    .tile_phase      (2'd0),
    .adc_word        (18'd0),
    .phase_mu        (6'd0),
    .xch_interp_out  (),
    .xch_interp_in_a (9'd0),
    .xch_interp_in_b (9'd0),
    .xch_eq_out      (),
    .xch_eq_in_a     (8'd0),
    .xch_eq_in_b     (8'd0),
    .eq_sample       (),
    .ted_error       (),
    .ged_error       (),
    .sync_hit        (),
    .sync_metric     (),
    .lms_valid       (),
    .lms_tap         (),
    .lms_data        (),
    .lms_restart     (1'b0),
    .cfg_we          (1'b0),
    .cfg_addr        (5'd0),
    .cfg_data        (16'd0),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

endmodule
