// Read-channel tile for one sample phase of one reader.
// It interpolates its own phase from the reader's ADC words, swaps interpolated
// and equalized samples with the two sibling tiles, equalizes, and reports the
// timing and gain errors, the sync metric and the LMS gradient sums. The
// datapath runs behind one clock gate; the settings stay on the free clock.
module rdc_tile
  import rdc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_en,
  input  logic [1:0]  tile_phase,
  input  logic [17:0] adc_word,
  input  logic [5:0]  phase_mu,
  output logic [8:0]  xch_interp_out,
  input  logic [8:0]  xch_interp_in_a,
  input  logic [8:0]  xch_interp_in_b,
  output logic [7:0]  xch_eq_out,
  input  logic [7:0]  xch_eq_in_a,
  input  logic [7:0]  xch_eq_in_b,
  output logic [7:0]  eq_sample,
  output logic [9:0]  ted_error,
  output logic [9:0]  ged_error,
  output logic        sync_hit,
  output logic [12:0] sync_metric,
  output logic        lms_valid,
  output logic [3:0]  lms_tap,
  output logic [15:0] lms_data,
  input  logic        lms_restart,
  input  logic        cfg_we,
  input  logic [4:0]  cfg_addr,
  input  logic [15:0] cfg_data,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // The error path reads the stream five words after the FIR does
  localparam int ERROR_DELAY = 15;
  localparam int STREAM_LENGTH = EQ_TAPS + ERROR_DELAY;

  // Reset and clock enable. The correlator gets its own copy of the enable
  // register, which selects 128 sample bits, to keep that fan-out away from
  // the clock gate's enable.
  logic reset_q;
  logic clk_en_q;
  logic correlator_running_q;
  logic datapath_clk;

  always_ff @(posedge clk) begin
    reset_q <= ~rst_n;
    clk_en_q <= clk_en;
    correlator_running_q <= clk_en;
  end

  rdc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clk_en_q | reset_q),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Settings
  logic [2:0]  coef_digits [EQ_TAPS][5];
  logic [6:0]  slicer_threshold;
  logic [6:0]  target_level;
  logic [15:0] sync_pattern_next;
  logic [11:0] sync_threshold;
  logic [2:0]  batch_code;

  rdc_tile_settings u_settings (
    .clk               (clk),
    .reset             (reset_q),
    .scan_en           (scan_en),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .coef_digits       (coef_digits),
    .slicer_threshold  (slicer_threshold),
    .target_level      (target_level),
    .sync_pattern_next (sync_pattern_next),
    .sync_threshold    (sync_threshold),
    .batch_code        (batch_code)
  );

  // Interpolation
  rdc_farrow u_farrow (
    .clk           (datapath_clk),
    .reset         (reset_q),
    .tile_phase    (tile_phase),
    .adc_word      (adc_word),
    .phase_mu      (phase_mu),
    .interp_sample (xch_interp_out)
  );

  // Interpolated stream
  logic [8:0] interp_stream [STREAM_LENGTH];

  rdc_sample_stream #(.WIDTH(9), .LENGTH(STREAM_LENGTH)) u_interp_stream (
    .clk        (datapath_clk),
    .reset      (reset_q),
    .tile_phase (tile_phase),
    .own_sample (xch_interp_out),
    .sample_a   (xch_interp_in_a),
    .sample_b   (xch_interp_in_b),
    .relative   (interp_stream)
  );

  // Equalizer
  logic [8:0] fir_samples [EQ_TAPS];
  logic [8:0] gradient_samples [EQ_TAPS];

  for (genvar tap = 0; tap < EQ_TAPS; tap++) begin : g_tap
    assign fir_samples[tap] = interp_stream[tap];
    assign gradient_samples[tap] = interp_stream[ERROR_DELAY + tap];
  end

  rdc_fir u_fir (
    .clk         (datapath_clk),
    .reset       (reset_q),
    .samples     (fir_samples),
    .coef_digits (coef_digits),
    .eq_sample   (eq_sample),
    .eq_copy     (xch_eq_out)
  );

  // Equalized stream
  logic [7:0] eq_stream [SYNC_LEN + 3];

  rdc_sample_stream #(.WIDTH(8), .LENGTH(SYNC_LEN + 3)) u_eq_stream (
    .clk        (datapath_clk),
    .reset      (reset_q),
    .tile_phase (tile_phase),
    .own_sample (eq_sample),
    .sample_a   (xch_eq_in_a),
    .sample_b   (xch_eq_in_b),
    .relative   (eq_stream)
  );

  // Detectors
  logic [2:0] error_digits [4];

  rdc_detector u_detector (
    .clk              (datapath_clk),
    .reset            (reset_q),
    .sample_now       (eq_stream[0]),
    .sample_before    (eq_stream[1]),
    .slicer_threshold (slicer_threshold),
    .target_level     (target_level),
    .ted_error        (ted_error),
    .ged_error        (ged_error),
    .lms_error_digits (error_digits)
  );

  // Sync correlator
  rdc_correlator u_correlator (
    .clk            (datapath_clk),
    .free_clk       (clk),
    .reset          (reset_q),
    .running        (correlator_running_q),
    .samples        (eq_stream),
    .sync_pattern   (sync_pattern_next),
    .sync_threshold (sync_threshold),
    .sync_hit       (sync_hit),
    .sync_metric    (sync_metric)
  );

  // LMS gradient. The port only reports batches opened by a restart while the
  // clock ran since, so a result frozen by a stop is not sent after it.
  logic restart_q;
  logic lms_armed_q;

  always_ff @(posedge datapath_clk) begin
    if (reset_q) begin
      restart_q <= 1'b0;
    end else begin
      restart_q <= lms_restart;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q || !clk_en_q) begin
      lms_armed_q <= 1'b0;
    end else if (restart_q) begin
      lms_armed_q <= 1'b1;
    end
  end

  rdc_lms_gradient u_lms_gradient (
    .clk          (datapath_clk),
    .reset        (reset_q),
    .scan_en      (scan_en),
    .error_digits (error_digits),
    .samples      (gradient_samples),
    .restart      (restart_q),
    .armed        (lms_armed_q),
    .batch_code   (batch_code),
    .lms_valid    (lms_valid),
    .lms_tap      (lms_tap),
    .lms_data     (lms_data)
  );

  // Scan chains are stitched in the layout flow
  assign scan_out = '0;

endmodule
