// Gain loop of one reader: error sum, gain integrator and VGA code port
module rdc_gain_loop (
  input  logic        gated_clk,
  input  logic        reset,
  input  logic        run_next,
  input  logic        refill,
  input  logic        gain_en,
  input  logic [2:0]  kg_shift,
  input  logic [29:0] ged_error,
  output logic [17:0] gain_int,
  output logic [7:0]  vga_code
);

  localparam logic [17:0] GainReset = 18'(128 << 10);

  logic [11:0] error_sum;
  logic [18:0] error_wide;
  logic        term_en;
  logic [18:0] gain_term;
  logic [19:0] gain_diff;

  // Error sum and gain term
  rdc_carry_save_add #(.WIDTH(12)) u_error_sum (
    .first    ({{2{ged_error[9]}}, ged_error[9:0]}),
    .second   ({{2{ged_error[19]}}, ged_error[19:10]}),
    .third    ({{2{ged_error[29]}}, ged_error[29:20]}),
    .carry_in (1'b0),
    .sum      (error_sum)
  );
  assign error_wide = {{7{error_sum[11]}}, error_sum};
  // As the timing loop's terms register: 0 from the last active edge before a
  // stop to the end of the refill
  assign term_en = gain_en & run_next & ~refill;

  always_ff @(posedge gated_clk) begin
    if (reset || !term_en) begin
      gain_term <= '0;
    end else begin
      gain_term <= error_wide << kg_shift;
    end
  end

  // Integrator, clamped to 0..2^18-1
  assign gain_diff = {2'b00, gain_int} - {gain_term[18], gain_term};

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      gain_int <= GainReset;
    end else if (gain_diff[19]) begin
      gain_int <= '0;
    end else if (gain_diff[18]) begin
      gain_int <= '1;
    end else begin
      gain_int <= gain_diff[17:0];
    end
  end

  // VGA code port
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      vga_code <= GainReset[17:10];
    end else begin
      vga_code <= gain_int[17:10];
    end
  end

endmodule
