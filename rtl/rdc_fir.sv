// Adaptive FIR equalizer output at the tile's own phase.
// Every tap multiplies by the coefficient's radix-4 Booth digits, giving five
// offset rows per tap. Stage 1 compresses the rows to a few carry-save vectors
// and stage 2 to a sum and a carry vector. Stage 3 does the only carry-propagate
// add, rounds to nearest with ties away from zero and saturates to 8 bits.
module rdc_fir
  import rdc_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic [8:0]        samples [EQ_TAPS],
  input  logic [2:0]        coef_digits [EQ_TAPS][5],
  output logic signed [7:0] eq_sample,
  output logic signed [7:0] eq_copy
);

  localparam int WIDTH = 22;
  localparam int PRODUCT_ROWS = 5 * EQ_TAPS;
  localparam int FIRST_LEVELS = 5;

  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = (count / 3) * 2 + (count % 3);
    end
    return count;
  endfunction

  localparam int MIDDLE_ROWS = rows_after(PRODUCT_ROWS, FIRST_LEVELS);
  localparam int COUNT_WIDTH = 4;

  // Every row is offset by 2^10 to avoid sign extension. The constant takes the
  // offsets back and adds 127, so that a tie only shows as a low byte of 0xFF.
  // In the first cycle after reset the constant is 127 alone, which turns the
  // cleared first stage into an accumulator of 0.
  localparam logic [WIDTH-1:0] ROW_CONSTANT = WIDTH'(127 - EQ_TAPS * 341 * (1 << 10));
  localparam logic [WIDTH-1:0] RESET_CONSTANT = WIDTH'(127);

  // Bits that a product row can set
  function automatic logic [PRODUCT_ROWS-1:0][WIDTH-1:0] product_masks();
    logic [PRODUCT_ROWS-1:0][WIDTH-1:0] masks;
    masks = '0;
    for (int digit = 0; digit < 5; digit++) begin
      for (int tap = 0; tap < EQ_TAPS; tap++) begin
        masks[digit * EQ_TAPS + tap] = WIDTH'(11'h7FF) << (2 * digit);
        if (digit > 0) begin
          masks[digit * EQ_TAPS + tap][2 * digit - 2] = 1'b1;
        end
      end
    end
    return masks;
  endfunction

  function automatic logic [MIDDLE_ROWS+1:0][WIDTH-1:0] second_masks();
    logic [MIDDLE_ROWS+1:0][WIDTH-1:0] masks;
    masks = '1;
    masks[MIDDLE_ROWS] = WIDTH'({COUNT_WIDTH{1'b1}}) << 8;
    masks[MIDDLE_ROWS + 1] = ROW_CONSTANT | RESET_CONSTANT;
    return masks;
  endfunction

  // Stage 1: partial products
  logic [WIDTH-1:0] product_rows [PRODUCT_ROWS];
  logic [EQ_TAPS-1:0] top_negative;

  for (genvar tap = 0; tap < EQ_TAPS; tap++) begin : g_tap
    logic [8:0] sample;

    assign sample = samples[tap];
    assign top_negative[tap] = coef_digits[tap][4][2];

    for (genvar digit = 0; digit < 5; digit++) begin : g_digit
      logic [2:0]  code;
      logic [10:0] magnitude;
      logic [10:0] product;

      assign code = coef_digits[tap][digit];
      assign magnitude = code[0] ? {{2{sample[8]}}, sample}
                       : code[1] ? {sample[8], sample, 1'b0}
                       : 11'd0;
      assign product = magnitude ^ {11{code[2]}};

      // The two's complement increment of the digit below sits in the free
      // columns under this row.
      if (digit == 0) begin : g_first
        assign product_rows[tap] = WIDTH'({~product[10], product[9:0]});
      end else begin : g_next
        logic [12:0] row;

        assign row = {~product[10], product[9:0], 1'b0, coef_digits[tap][digit-1][2]};
        assign product_rows[digit * EQ_TAPS + tap] = WIDTH'(row) << (2 * digit - 2);
      end
    end
  end

  logic [WIDTH-1:0] middle_q [MIDDLE_ROWS];

  rdc_csa_stage #(
    .INPUTS    (PRODUCT_ROWS),
    .OUTPUTS   (MIDDLE_ROWS),
    .WIDTH     (WIDTH),
    .ROW_MASKS (product_masks())
  ) u_first_stage (
    .clk      (clk),
    .reset    (reset),
    .rows_in  (product_rows),
    .rows_out (middle_q)
  );

  // The increments of the top digits share one column, so they are counted.
  // Four bits cover the largest accepted EQ_TAPS of 14.
  logic [COUNT_WIDTH-1:0] top_count;
  logic [COUNT_WIDTH-1:0] top_count_q;
  logic                   fresh_q;

  always_comb begin
    top_count = '0;
    for (int tap = 0; tap < EQ_TAPS; tap++) begin
      top_count = top_count + COUNT_WIDTH'(top_negative[tap]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      top_count_q <= '0;
      fresh_q <= 1'b1;
    end else begin
      top_count_q <= top_count;
      fresh_q <= 1'b0;
    end
  end

  // Stage 2: down to sum and carry
  logic [WIDTH-1:0] second_rows [MIDDLE_ROWS + 2];
  logic [WIDTH-1:0] final_q [2];
  logic [WIDTH-1:0] sum_q;
  logic [WIDTH-1:0] carry_q;

  for (genvar row = 0; row < MIDDLE_ROWS; row++) begin : g_middle
    assign second_rows[row] = middle_q[row];
  end
  assign second_rows[MIDDLE_ROWS] = WIDTH'(top_count_q) << 8;
  assign second_rows[MIDDLE_ROWS + 1] = fresh_q ? RESET_CONSTANT : ROW_CONSTANT;

  rdc_csa_stage #(
    .INPUTS    (MIDDLE_ROWS + 2),
    .OUTPUTS   (2),
    .WIDTH     (WIDTH),
    .ROW_MASKS (second_masks())
  ) u_second_stage (
    .clk      (clk),
    .reset    (reset),
    .rows_in  (second_rows),
    .rows_out (final_q)
  );

  assign sum_q = final_q[0];
  assign carry_q = final_q[1];

  // Stage 3: add, round, saturate. With A = acc + 127, the result is A >>> 8,
  // plus one on a tie (low byte 0xFF) when acc is not negative. The high part
  // is added both with and without that increment.
  logic [8:0]         low_sum;
  logic               low_carry;
  logic               tie;
  logic signed [13:0] high_plain;
  logic signed [13:0] high_plus_one;
  logic               take_plus_one;
  logic signed [7:0]  plain_saturated;
  logic signed [7:0]  plus_one_saturated;
  logic signed [7:0]  equalized;

  function automatic logic signed [7:0] saturate(logic signed [13:0] value);
    if (value > 14'sd127) begin
      return 8'sd127;
    end else if (value < -14'sd128) begin
      return -8'sd128;
    end else begin
      return value[7:0];
    end
  endfunction

  assign low_sum = {1'b0, sum_q[7:0]} + {1'b0, carry_q[7:0]};
  assign low_carry = low_sum[8];
  assign tie = low_sum[7:0] == 8'hFF;
  assign high_plain = sum_q[WIDTH-1:8] + carry_q[WIDTH-1:8];
  assign high_plus_one = sum_q[WIDTH-1:8] + carry_q[WIDTH-1:8] + 14'd1;
  assign take_plus_one = low_carry | (tie & ~high_plain[13]);
  assign plain_saturated = saturate(high_plain);
  assign plus_one_saturated = saturate(high_plus_one);
  assign equalized = take_plus_one ? plus_one_saturated : plain_saturated;

  always_ff @(posedge clk) begin
    if (reset) begin
      eq_sample <= '0;
      eq_copy <= '0;
    end else begin
      eq_sample <= equalized;
      eq_copy <= equalized;
    end
  end

endmodule
