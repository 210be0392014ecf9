// LMS gradient accumulation over a batch, sent one tap per cycle.
// Each cycle the error's Booth digits multiply every tap's delayed stream
// sample into an offset carry-save product, which the next stage adds to the
// tap's 27-bit sum. A restart opens a batch with the length set at that edge.
// A complete batch moves to a holding register and goes out on the lms_ port.
module rdc_lms_gradient
  import rdc_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [2:0]  error_digits [4],
  input  logic [8:0]  samples [EQ_TAPS],
  input  logic        restart,
  input  logic        armed,
  input  logic [2:0]  batch_code,
  output logic        lms_valid,
  output logic [3:0]  lms_tap,
  output logic [15:0] lms_data
);

  localparam int PRODUCT_WIDTH = 17;
  localparam int SUM_WIDTH = 27;
  localparam int HOLD_WIDTH = SUM_WIDTH - 8;
  localparam logic [4:0] FIRST_SEND_STEP = 5'd2;
  localparam logic [4:0] LAST_SEND_STEP = 5'(EQ_TAPS + 1);

  // Offset of 2^10 on each of the four rows, taken back in the accumulator
  localparam logic [SUM_WIDTH-1:0] PRODUCT_OFFSET = SUM_WIDTH'(85 * (1 << 10));

  // Bits that a product row can set
  function automatic logic [4:0][PRODUCT_WIDTH-1:0] product_masks();
    logic [4:0][PRODUCT_WIDTH-1:0] masks;
    for (int digit = 0; digit < 4; digit++) begin
      masks[digit] = PRODUCT_WIDTH'(11'h7FF) << (2 * digit);
      if (digit > 0) begin
        masks[digit][2 * digit - 2] = 1'b1;
      end
    end
    masks[4] = PRODUCT_WIDTH'(1) << 6;
    return masks;
  endfunction

  // Products
  logic [PRODUCT_WIDTH-1:0] product_sum_q [EQ_TAPS];
  logic [PRODUCT_WIDTH-1:0] product_carry_q [EQ_TAPS];

  for (genvar tap = 0; tap < EQ_TAPS; tap++) begin : g_product
    logic [8:0]               sample;
    logic [PRODUCT_WIDTH-1:0] rows [5];
    logic [PRODUCT_WIDTH-1:0] reduced_q [2];

    assign sample = samples[tap];

    for (genvar digit = 0; digit < 4; digit++) begin : g_digit
      logic [2:0]  code;
      logic [10:0] magnitude;
      logic [10:0] product;

      assign code = error_digits[digit];
      assign magnitude = code[0] ? {{2{sample[8]}}, sample}
                       : code[1] ? {sample[8], sample, 1'b0}
                       : 11'd0;
      assign product = magnitude ^ {11{code[2]}};

      if (digit == 0) begin : g_first
        assign rows[digit] = PRODUCT_WIDTH'({~product[10], product[9:0]});
      end else begin : g_next
        logic [12:0] row;

        assign row = {~product[10], product[9:0], 1'b0, error_digits[digit-1][2]};
        assign rows[digit] = PRODUCT_WIDTH'(row) << (2 * digit - 2);
      end
    end

    assign rows[4] = PRODUCT_WIDTH'(error_digits[3][2]) << 6;

    rdc_csa_stage #(
      .INPUTS    (5),
      .OUTPUTS   (2),
      .WIDTH     (PRODUCT_WIDTH),
      .ROW_MASKS (product_masks())
    ) u_stage (
      .clk      (clk),
      .reset    (reset),
      .rows_in  (rows),
      .rows_out (reduced_q)
    );

    assign product_sum_q[tap] = reduced_q[0];
    assign product_carry_q[tap] = reduced_q[1];
  end

  // Batch control, on the same edge as the products
  logic        active_q;
  logic [10:0] count_q;
  logic [2:0]  length_code_q;
  logic        sending_q;
  logic [4:0]  send_step_q;

  logic        active_next;
  logic [10:0] count_step;
  logic [2:0]  length_code_next;
  logic        batch_end;
  logic        send_continues;
  logic        send_window;
  logic [4:0]  send_step_next;

  assign active_next = active_q | restart;
  assign length_code_next = restart ? batch_code : length_code_q;
  assign count_step = restart ? 11'd1
                    : active_q ? count_q + 11'd1
                    : count_q;
  assign batch_end = active_next && count_step == (11'd32 << length_code_next);
  assign send_continues = sending_q & ~restart;
  assign send_step_next = send_step_q + 5'd1;
  assign send_window = send_continues
                     & ~batch_end
                     & send_step_q >= FIRST_SEND_STEP
                     & send_step_q <= LAST_SEND_STEP;

  always_ff @(posedge clk) begin
    if (reset) begin
      active_q <= 1'b0;
      count_q <= '0;
      length_code_q <= '0;
      sending_q <= 1'b0;
      send_step_q <= '0;
    end else begin
      active_q <= active_next;
      length_code_q <= length_code_next;
      count_q <= batch_end ? 11'd0 : count_step;
      if (batch_end) begin
        sending_q <= 1'b1;
        send_step_q <= '0;
      end else begin
        sending_q <= send_continues & (send_step_q < LAST_SEND_STEP);
        send_step_q <= send_step_next;
      end
    end
  end

  // Accumulation, one edge after the control. The sums are cleared on the
  // edge before a batch opens rather than by a select at the adder input, to
  // keep the wide fan-out of the control off the adder path.
  logic first_q;
  logic add_q;
  logic end_q;
  logic clear_sums;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_q <= 1'b0;
      add_q <= 1'b0;
      end_q <= 1'b0;
    end else begin
      first_q <= restart;
      add_q <= active_q & ~restart;
      end_q <= batch_end;
    end
  end

  assign clear_sums = restart | end_q;

  logic [SUM_WIDTH-1:0]  sum_q [EQ_TAPS];
  logic [HOLD_WIDTH-1:0] hold_q [EQ_TAPS];
  logic                  hold_clk;

  // Hold register clock gate, open on reset and at the end of a batch
  rdc_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (reset | end_q),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  for (genvar tap = 0; tap < EQ_TAPS; tap++) begin : g_sum
    logic [SUM_WIDTH-1:0] updated;

    assign updated = sum_q[tap]
                   + SUM_WIDTH'(product_sum_q[tap])
                   + SUM_WIDTH'(product_carry_q[tap])
                   - PRODUCT_OFFSET;

    always_ff @(posedge clk) begin
      if (reset || clear_sums) begin
        sum_q[tap] <= '0;
      end else if (first_q || add_q) begin
        sum_q[tap] <= updated;
      end
    end

    // Only the bits above the port's shift are kept
    always_ff @(posedge hold_clk) begin
      if (reset) begin
        hold_q[tap] <= '0;
      end else if (end_q) begin
        hold_q[tap] <= updated[SUM_WIDTH-1:8];
      end
    end
  end

  // Port
  logic [3:0]                   send_tap;
  logic signed [HOLD_WIDTH-1:0] selected;
  logic [15:0]                  saturated;

  assign send_tap = 4'(send_step_q - FIRST_SEND_STEP);

  always_comb begin
    selected = '0;
    for (int tap = 0; tap < EQ_TAPS; tap++) begin
      if (send_tap == 4'(tap)) begin
        selected = hold_q[tap];
      end
    end
  end

  assign saturated = (selected > 19'sd32767) ? 16'h7FFF
                   : (selected < -19'sd32768) ? 16'h8000
                   : selected[15:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      lms_valid <= 1'b0;
      lms_tap <= '0;
      lms_data <= '0;
    end else if (send_window && armed) begin
      lms_valid <= 1'b1;
      lms_tap <= send_tap;
      lms_data <= saturated;
    end else begin
      lms_valid <= 1'b0;
      lms_tap <= '0;
      lms_data <= '0;
    end
  end

endmodule
