// Cubic Farrow interpolator for the tile's own sample phase.
// Stage 1 forms the polynomial differences of the four-sample window as Booth
// digits and looks up the powers of t = 3u with their negatives. Stage 2 keeps
// the products in carry-save form, the two truncated ones offset to stay
// non-negative, and stage 3 floors them from the carry out of their low 13 bits.
module rdc_farrow (
  input  logic              clk,
  input  logic              reset,
  input  logic [1:0]        tile_phase,
  input  logic [17:0]       adc_word,
  input  logic [5:0]        phase_mu,
  output logic signed [8:0] interp_sample
);

  typedef logic [7:0]  step_table_t [64];
  typedef logic [15:0] square_table_t [64];
  typedef logic [9:0]  cube_table_t [64];

  function automatic step_table_t make_step_table();
    step_table_t table_values;
    for (int u = 0; u < 64; u++) begin
      table_values[u] = 8'(3 * u);
    end
    return table_values;
  endfunction

  function automatic square_table_t make_square_table();
    square_table_t table_values;
    for (int u = 0; u < 64; u++) begin
      table_values[u] = 16'(9 * u * u);
    end
    return table_values;
  endfunction

  function automatic cube_table_t make_cube_table();
    cube_table_t table_values;
    for (int u = 0; u < 64; u++) begin
      table_values[u] = 10'((27 * u * u * u) / 8192);
    end
    return table_values;
  endfunction

  localparam step_table_t STEP_TABLE = make_step_table();
  localparam square_table_t SQUARE_TABLE = make_square_table();
  localparam cube_table_t CUBE_TABLE = make_cube_table();

  function automatic logic [2:0] booth_digit(logic high, logic middle, logic low);
    logic one;
    logic two;
    logic negative;
    one = middle ^ low;
    two = (high & ~middle & ~low) | (~high & middle & low);
    negative = high & ~(middle & low);
    return {negative, two, one};
  endfunction

  // Offsets that keep the truncated products non-negative, in units of 2^13
  localparam int SQUARE_OFFSET = (341 * (1 << 17)) >> 13;
  localparam int CUBE_OFFSET = ((1 << 13) + (1 << 13) + (1 << 15) + (1 << 17) + (1 << 19)) >> 13;
  localparam int LINEAR_OFFSET = 85 * (1 << 9);
  localparam int BASE_OFFSET = 1 << 19;
  localparam logic [20:0] SUM_CONSTANT =
    21'((1 << 11) - LINEAR_OFFSET - BASE_OFFSET - SQUARE_OFFSET - CUBE_OFFSET);

  // Input registers and word history
  logic [17:0] word0_q;
  logic [17:0] word1_q;
  logic [5:0]  word2_last_q;
  logic [5:0]  phase_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      word0_q <= '0;
      word1_q <= '0;
      word2_last_q <= '0;
      phase_q <= '0;
    end else begin
      word0_q <= adc_word;
      word1_q <= word0_q;
      word2_last_q <= word1_q[17:12];
      phase_q <= phase_mu;
    end
  end

  // Phase strap, registered as one-hot selects with a copy for each window
  // sample, so that the selects add no fan-out delay in front of stage 1. The
  // strap never changes and the clock runs in reset, so no reset is needed.
  logic [2:0] select_q [4];

  always_ff @(posedge clk) begin
    for (int sample = 0; sample < 4; sample++) begin
      select_q[sample] <= {tile_phase == 2'd2, tile_phase == 2'd1, tile_phase != 2'd1 && tile_phase != 2'd2};
    end
  end

  // Window at the tile's phase, samples 2 to 7 of the last three words
  logic [35:0]       window;
  logic signed [5:0] window_sample [4];
  logic signed [5:0] x_before;
  logic signed [5:0] x_base;
  logic signed [5:0] x_after;
  logic signed [5:0] x_far;

  assign window = {word0_q[11:0], word1_q, word2_last_q};

  for (genvar sample = 0; sample < 4; sample++) begin : g_window
    assign window_sample[sample] = ({6{select_q[sample][0]}} & window[6 * sample +: 6])
                                 | ({6{select_q[sample][1]}} & window[6 * sample + 6 +: 6])
                                 | ({6{select_q[sample][2]}} & window[6 * sample + 12 +: 6]);
  end

  assign x_before = window_sample[0];
  assign x_base = window_sample[1];
  assign x_after = window_sample[2];
  assign x_far = window_sample[3];

  // Stage 1: differences and powers of t
  logic signed [7:0] first_difference;
  logic signed [9:0] second_difference;
  logic signed [9:0] third_difference;
  logic [8:0]        first_extended;
  logic [10:0]       second_extended;
  logic [10:0]       third_extended;

  assign first_difference = 8'(x_after) - 8'(x_before);
  assign second_difference = 10'(x_before) * 10'sd2 - 10'(x_base) * 10'sd5 + 10'(x_after) * 10'sd4 - 10'(x_far);
  assign third_difference = 10'(x_base) * 10'sd3 - 10'(x_after) * 10'sd3 + 10'(x_far) - 10'(x_before);
  assign first_extended = {first_difference, 1'b0};
  assign second_extended = {second_difference, 1'b0};
  assign third_extended = {third_difference, 1'b0};

  logic [2:0] first_digits [4];
  logic [2:0] second_digits [5];
  logic [2:0] third_digits [5];

  always_comb begin
    for (int digit = 0; digit < 4; digit++) begin
      first_digits[digit] = booth_digit(first_extended[2*digit+2], first_extended[2*digit+1], first_extended[2*digit]);
    end
    for (int digit = 0; digit < 5; digit++) begin
      second_digits[digit] = booth_digit(second_extended[2*digit+2], second_extended[2*digit+1], second_extended[2*digit]);
      third_digits[digit] = booth_digit(third_extended[2*digit+2], third_extended[2*digit+1], third_extended[2*digit]);
    end
  end

  // The differences stay well inside their ranges, so no top digit is ever
  // two and its middle bit is not stored. Bit 1 of 9u^2 is always 0, because
  // an odd square is 1 modulo 8.
  logic [2:0]        first_low_q [3];
  logic [1:0]        first_top_q;
  logic [2:0]        second_low_q [4];
  logic [1:0]        second_top_q;
  logic [2:0]        third_low_q [4];
  logic [1:0]        third_top_q;
  logic signed [5:0] base_q;
  logic [7:0]        step_q;
  logic [8:0]        step_negative_q;
  logic [15:2]       square_high_q;
  logic              square_low_q;
  logic [16:0]       square_negative_q;
  logic [9:0]        cube_q;
  logic [10:0]       cube_negative_q;
  logic [15:0]       square_table_value;

  assign square_table_value = SQUARE_TABLE[phase_q];

  always_ff @(posedge clk) begin
    if (reset) begin
      first_low_q <= '{default: '0};
      first_top_q <= '0;
      second_low_q <= '{default: '0};
      second_top_q <= '0;
      third_low_q <= '{default: '0};
      third_top_q <= '0;
      base_q <= '0;
      step_q <= '0;
      step_negative_q <= '0;
      square_high_q <= '0;
      square_low_q <= 1'b0;
      square_negative_q <= '0;
      cube_q <= '0;
      cube_negative_q <= '0;
    end else begin
      for (int digit = 0; digit < 3; digit++) begin
        first_low_q[digit] <= first_digits[digit];
      end
      for (int digit = 0; digit < 4; digit++) begin
        second_low_q[digit] <= second_digits[digit];
        third_low_q[digit] <= third_digits[digit];
      end
      first_top_q <= {first_digits[3][2], first_digits[3][0]};
      second_top_q <= {second_digits[4][2], second_digits[4][0]};
      third_top_q <= {third_digits[4][2], third_digits[4][0]};
      base_q <= x_base;
      step_q <= STEP_TABLE[phase_q];
      step_negative_q <= 9'd0 - 9'(STEP_TABLE[phase_q]);
      square_high_q <= square_table_value[15:2];
      square_low_q <= square_table_value[0];
      square_negative_q <= 17'd0 - 17'(square_table_value);
      cube_q <= CUBE_TABLE[phase_q];
      cube_negative_q <= 11'd0 - 11'(CUBE_TABLE[phase_q]);
    end
  end

  logic [2:0]  first_digits_q [4];
  logic [2:0]  second_digits_q [5];
  logic [2:0]  third_digits_q [5];
  logic [15:0] square_q;

  for (genvar digit = 0; digit < 3; digit++) begin : g_first_low
    assign first_digits_q[digit] = first_low_q[digit];
  end
  for (genvar digit = 0; digit < 4; digit++) begin : g_second_low
    assign second_digits_q[digit] = second_low_q[digit];
    assign third_digits_q[digit] = third_low_q[digit];
  end
  assign first_digits_q[3] = {first_top_q[1], 1'b0, first_top_q[0]};
  assign second_digits_q[4] = {second_top_q[1], 1'b0, second_top_q[0]};
  assign third_digits_q[4] = {third_top_q[1], 1'b0, third_top_q[0]};
  assign square_q = {square_high_q, 1'b0, square_low_q};

  // Stage 2: partial products
  localparam logic [4:0][25:0] SQUARE_MASKS = {
    26'h3FFFF << 8, 26'h3FFFF << 6, 26'h3FFFF << 4, 26'h3FFFF << 2, 26'h3FFFF
  };
  localparam logic [4:0][19:0] CUBE_MASKS = {
    20'hFFF << 8, 20'hFFF << 6, 20'hFFF << 4, 20'hFFF << 2, 20'h3FFF
  };
  localparam logic [5:0][20:0] LINEAR_MASKS = {
    SUM_CONSTANT, 21'h3F << 14, 21'h3FF << 6, 21'h3FF << 4, 21'h3FF << 2, 21'h3FF
  };

  logic [25:0] square_rows [5];
  logic [19:0] cube_rows [5];
  logic [20:0] linear_rows [6];

  for (genvar digit = 0; digit < 5; digit++) begin : g_square_row
    logic [2:0]  code;
    logic [17:0] multiple;

    assign code = second_digits_q[digit];
    always_comb begin
      case (code)
        3'b001: multiple = {2'b00, square_q};
        3'b010: multiple = {1'b0, square_q, 1'b0};
        3'b101: multiple = {square_negative_q[16], square_negative_q};
        3'b110: multiple = {square_negative_q, 1'b0};
        default: multiple = '0;
      endcase
    end
    assign square_rows[digit] = 26'({~multiple[17], multiple[16:0]}) << (2 * digit);
  end

  for (genvar digit = 0; digit < 5; digit++) begin : g_cube_row
    logic [2:0]  code;
    logic [11:0] multiple;

    assign code = third_digits_q[digit];
    always_comb begin
      case (code)
        3'b001: multiple = {2'b00, cube_q};
        3'b010: multiple = {1'b0, cube_q, 1'b0};
        3'b101: multiple = {cube_negative_q[10], cube_negative_q};
        3'b110: multiple = {cube_negative_q, 1'b0};
        default: multiple = '0;
      endcase
    end

    // Row 0 carries an offset of 2^13 instead of 2^11 so that the total offset
    // is a whole multiple of 2^13.
    if (digit == 0) begin : g_low
      assign cube_rows[digit] = 20'({~multiple[11], multiple[11], multiple[11], multiple[10:0]});
    end else begin : g_high
      assign cube_rows[digit] = 20'({~multiple[11], multiple[10:0]}) << (2 * digit);
    end
  end

  for (genvar digit = 0; digit < 4; digit++) begin : g_linear_row
    logic [2:0] code;
    logic [9:0] multiple;

    assign code = first_digits_q[digit];
    always_comb begin
      case (code)
        3'b001: multiple = {2'b00, step_q};
        3'b010: multiple = {1'b0, step_q, 1'b0};
        3'b101: multiple = {step_negative_q[8], step_negative_q};
        3'b110: multiple = {step_negative_q, 1'b0};
        default: multiple = '0;
      endcase
    end
    assign linear_rows[digit] = 21'({~multiple[9], multiple[8:0]}) << (2 * digit);
  end

  assign linear_rows[4] = 21'({~base_q[5], base_q[4:0]}) << 14;
  assign linear_rows[5] = SUM_CONSTANT;

  logic [25:0] square_product_q [2];
  logic [19:0] cube_product_q [2];
  logic [20:0] linear_product_q [2];

  rdc_csa_stage #(
    .INPUTS    (5),
    .OUTPUTS   (2),
    .WIDTH     (26),
    .ROW_MASKS (SQUARE_MASKS)
  ) u_square_stage (
    .clk      (clk),
    .reset    (reset),
    .rows_in  (square_rows),
    .rows_out (square_product_q)
  );

  rdc_csa_stage #(
    .INPUTS    (5),
    .OUTPUTS   (2),
    .WIDTH     (20),
    .ROW_MASKS (CUBE_MASKS)
  ) u_cube_stage (
    .clk      (clk),
    .reset    (reset),
    .rows_in  (cube_rows),
    .rows_out (cube_product_q)
  );

  rdc_csa_stage #(
    .INPUTS    (6),
    .OUTPUTS   (2),
    .WIDTH     (21),
    .ROW_MASKS (LINEAR_MASKS)
  ) u_linear_stage (
    .clk      (clk),
    .reset    (reset),
    .rows_in  (linear_rows),
    .rows_out (linear_product_q)
  );

  // Stage 3: floors, sum and rounding
  logic        square_floor_carry;
  logic        cube_floor_carry;
  logic [20:0] total;
  logic [8:0]  rounded;

  // Carry out of the low 13 bits, written as a compare
  assign square_floor_carry = square_product_q[0][12:0] > ~square_product_q[1][12:0];
  assign cube_floor_carry = cube_product_q[0][12:0] > ~cube_product_q[1][12:0];

  assign total = linear_product_q[0]
               + linear_product_q[1]
               + 21'(square_product_q[0][25:13])
               + 21'(square_product_q[1][25:13])
               + 21'(cube_product_q[0][19:13])
               + 21'(cube_product_q[1][19:13])
               + 21'(square_floor_carry)
               + 21'(cube_floor_carry);
  assign rounded = 9'(total >> 12);

  always_ff @(posedge clk) begin
    if (reset) begin
      interp_sample <= '0;
    end else begin
      interp_sample <= rounded;
    end
  end

endmodule
