// Slicer, Mueller-Muller timing error, gain error and the LMS error
module rdc_detector (
  input  logic              clk,
  input  logic              reset,
  input  logic signed [7:0] sample_now,
  input  logic signed [7:0] sample_before,
  input  logic [6:0]        slicer_threshold,
  input  logic [6:0]        target_level,
  output logic [9:0]        ted_error,
  output logic [9:0]        ged_error,
  output logic [2:0]        lms_error_digits [4]
);

  // Ternary decisions
  logic signed [8:0] threshold_high;
  logic signed [8:0] threshold_low;
  logic              now_positive;
  logic              now_negative;
  logic              before_positive;
  logic              before_negative;

  assign threshold_high = $signed({2'b00, slicer_threshold});
  assign threshold_low = -threshold_high;
  assign now_positive = 9'(sample_now) > threshold_high;
  assign now_negative = 9'(sample_now) < threshold_low;
  assign before_positive = 9'(sample_before) > threshold_high;
  assign before_negative = 9'(sample_before) < threshold_low;

  // Timing error d[m] z[m-1] - d[m-1] z[m]
  logic signed [9:0] now_term;
  logic signed [9:0] before_term;

  always_comb begin
    if (now_positive) begin
      now_term = 10'(sample_before);
    end else if (now_negative) begin
      now_term = -10'(sample_before);
    end else begin
      now_term = '0;
    end

    if (before_positive) begin
      before_term = 10'(sample_now);
    end else if (before_negative) begin
      before_term = -10'(sample_now);
    end else begin
      before_term = '0;
    end
  end

  // Gain error and LMS error
  logic signed [9:0] level;
  logic signed [9:0] gain_term;
  logic signed [9:0] error_wide;
  logic signed [7:0] error;
  logic [8:0]        error_extended;

  assign level = $signed({3'b000, target_level});

  always_comb begin
    if (now_positive) begin
      gain_term = 10'(sample_now) - level;
      error_wide = 10'(sample_now) - level;
    end else if (now_negative) begin
      gain_term = -10'(sample_now) - level;
      error_wide = 10'(sample_now) + level;
    end else begin
      gain_term = '0;
      error_wide = 10'(sample_now);
    end
  end

  // With z in -128..127, L in 0..127 and a threshold of 0 or more, z - d L
  // stays in -128..127, so the error needs no saturation.
  assign error = error_wide[7:0];
  assign error_extended = {error, 1'b0};

  function automatic logic [2:0] booth_digit(logic high, logic middle, logic low);
    logic one;
    logic two;
    logic negative;
    one = middle ^ low;
    two = (high & ~middle & ~low) | (~high & middle & low);
    negative = high & ~(middle & low);
    return {negative, two, one};
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      ted_error <= '0;
      ged_error <= '0;
      lms_error_digits <= '{default: '0};
    end else begin
      ted_error <= now_term - before_term;
      ged_error <= gain_term;
      for (int digit = 0; digit < 4; digit++) begin
        lms_error_digits[digit] <= booth_digit(error_extended[2*digit+2], error_extended[2*digit+1], error_extended[2*digit]);
      end
    end
  end

endmodule
