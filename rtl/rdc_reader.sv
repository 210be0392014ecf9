// Loop, update and port logic of one reader. The ADC port and relay registers
// feed the reader's three tiles, whose errors, gradients and sync metrics come
// back to the timing and gain loops, the LMS update and the sync arbitration.
// The datapath stops with the actuator behind the reader's own clock gate,
// while coefficient copies, the settings port and the strobes keep running.
module rdc_reader (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        run,
  input  logic        run_next,
  input  logic        refill,
  input  logic        refill_last,
  input  logic [17:0] adc_pins,
  input  logic        loop_en,
  input  logic [3:0]  kp_shift,
  input  logic [3:0]  ki_shift,
  input  logic [2:0]  pi_delay,
  input  logic        gain_en,
  input  logic [2:0]  kg_shift,
  input  logic        lms_en,
  input  logic [3:0]  step_shift,
  input  logic [3:0]  comp_shift,
  input  logic [23:0] reg_wdata,
  input  logic [2:0]  reg_wstrb,
  input  logic        freq_we,
  input  logic        cfg_req,
  input  logic [4:0]  cfg_req_addr,
  input  logic [15:0] cfg_req_data,
  output logic        cfg_ready,
  input  logic [rdc_pkg::EQ_TAPS-1:0] coef_select,
  input  logic        read_sample,
  input  logic        read_coef,
  input  logic [3:0]  read_word,
  output logic [23:0] read_value,
  output logic [17:0] tile_adc_word,
  output logic [5:0]  tile_phase_mu,
  output logic        tile_lms_restart,
  output logic        tile_cfg_we,
  output logic [4:0]  tile_cfg_addr,
  output logic [15:0] tile_cfg_data,
  input  logic [23:0] tile_eq_sample,
  input  logic [29:0] tile_ted_error,
  input  logic [29:0] tile_ged_error,
  input  logic [2:0]  tile_sync_hit,
  input  logic [38:0] tile_sync_metric,
  input  logic [2:0]  tile_lms_valid,
  input  logic [11:0] tile_lms_tap,
  input  logic [47:0] tile_lms_data,
  output logic [7:0]  vga_code,
  output logic [6:0]  pi_coarse,
  output logic [23:0] det_data,
  output logic        det_valid,
  output logic        det_sync,
  output logic [1:0]  det_sync_phase
);

  localparam logic [3:0] WordPhase = 4'd6;
  localparam logic [3:0] WordFreq = 4'd7;

  logic        gate_enable;
  logic        gated_clk;
  logic [17:0] adc_port_q;
  logic [17:0] adc_relay_q;
  logic        sync_found;
  logic [1:0]  sync_index;
  logic [23:0] phase_acc;
  logic [23:0] freq;
  logic [17:0] gain_int;
  logic [9:0]  coef_read;

  // Reader clock gate
  // The gate is held open during reset because no flop has a reset pin.
  assign gate_enable = run | reset;

  rdc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ADC port and relay
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      adc_port_q <= '0;
      adc_relay_q <= '0;
    end else begin
      adc_port_q <= adc_pins;
      adc_relay_q <= adc_port_q;
    end
  end

  assign tile_adc_word = adc_relay_q;

  // Batch restart at the end of refill
  always_ff @(posedge clk) begin
    tile_lms_restart <= run & refill_last & ~reset;
  end

  rdc_timing_loop u_timing_loop (
    .clk        (clk),
    .gated_clk  (gated_clk),
    .reset      (reset),
    .run        (run),
    .run_next   (run_next),
    .refill     (refill),
    .loop_en    (loop_en),
    .kp_shift   (kp_shift),
    .ki_shift   (ki_shift),
    .pi_delay   (pi_delay),
    .freq_we    (freq_we),
    .freq_wdata (reg_wdata),
    .freq_wstrb (reg_wstrb),
    .ted_error  (tile_ted_error),
    .phase_acc  (phase_acc),
    .freq       (freq),
    .phase_mu   (tile_phase_mu),
    .pi_coarse  (pi_coarse)
  );

  rdc_gain_loop u_gain_loop (
    .gated_clk (gated_clk),
    .reset     (reset),
    .run_next  (run_next),
    .refill    (refill),
    .gain_en   (gain_en),
    .kg_shift  (kg_shift),
    .ged_error (tile_ged_error),
    .gain_int  (gain_int),
    .vga_code  (vga_code)
  );

  rdc_lms_update u_lms_update (
    .clk            (clk),
    .gated_clk      (gated_clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .run            (run),
    .run_next       (run_next),
    .refill         (refill),
    .refill_last    (refill_last),
    .lms_en         (lms_en),
    .step_shift     (step_shift),
    .comp_shift     (comp_shift),
    .cfg_req        (cfg_req),
    .cfg_req_addr   (cfg_req_addr),
    .cfg_req_data   (cfg_req_data),
    .coef_wdata     (reg_wdata[9:0]),
    .coef_wstrb     (reg_wstrb[1:0]),
    .cfg_ready      (cfg_ready),
    .coef_select    (coef_select),
    .coef_rd_data   (coef_read),
    .tile_lms_valid (tile_lms_valid),
    .tile_lms_tap   (tile_lms_tap),
    .tile_lms_data  (tile_lms_data),
    .tile_cfg_we    (tile_cfg_we),
    .tile_cfg_addr  (tile_cfg_addr),
    .tile_cfg_data  (tile_cfg_data)
  );

  // Register read stage
  // The register file's read edge samples the value here, beside the loops,
  // and the word crosses to the AXI column in the cycle after, which the
  // interface leaves before RDATA is loaded.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_value <= '0;
    end else if (read_sample) begin
      if (read_coef) begin
        read_value <= {14'd0, coef_read};
      end else if (read_word == WordPhase) begin
        read_value <= phase_acc;
      end else if (read_word == WordFreq) begin
        read_value <= freq;
      end else begin
        read_value <= {6'd0, gain_int};
      end
    end
  end

  rdc_sync_arbiter u_sync_arbiter (
    .gated_clk   (gated_clk),
    .reset       (reset),
    .refill      (refill),
    .sync_hit    (tile_sync_hit),
    .sync_metric (tile_sync_metric),
    .sync_found  (sync_found),
    .sync_index  (sync_index)
  );

  rdc_detector_out u_detector_out (
    .clk            (clk),
    .gated_clk      (gated_clk),
    .reset          (reset),
    .run            (run),
    .refill         (refill),
    .eq_sample      (tile_eq_sample),
    .sync_found     (sync_found),
    .sync_index     (sync_index),
    .det_data       (det_data),
    .det_valid      (det_valid),
    .det_sync       (det_sync),
    .det_sync_phase (det_sync_phase)
  );

endmodule
