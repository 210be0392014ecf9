// Tile settings written over the cfg port, on the free-running clock
module rdc_tile_settings
  import rdc_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        cfg_we,
  input  logic [4:0]  cfg_addr,
  input  logic [15:0] cfg_data,
  output logic [2:0]  coef_digits [EQ_TAPS][5],
  output logic [6:0]  slicer_threshold,
  output logic [6:0]  target_level,
  output logic [15:0] sync_pattern_next,
  output logic [11:0] sync_threshold,
  output logic [2:0]  batch_code
);

  // Radix-4 Booth digits {neg, two, one} of a 10-bit coefficient. We store the
  // digits rather than the value so that the FIR's first stage skips the encoder.
  function automatic logic [2:0] booth_digit(logic high, logic middle, logic low);
    logic one;
    logic two;
    logic negative;
    one = middle ^ low;
    two = (high & ~middle & ~low) | (~high & middle & low);
    negative = high & ~(middle & low);
    return {negative, two, one};
  endfunction

  function automatic logic [14:0] coefficient_digits(logic [9:0] value);
    logic [10:0] extended;
    logic [14:0] digits;
    extended = {value, 1'b0};
    for (int digit = 0; digit < 5; digit++) begin
      digits[3*digit +: 3] = booth_digit(extended[2*digit+2], extended[2*digit+1], extended[2*digit]);
    end
    return digits;
  endfunction

  localparam logic [14:0] UNITY_DIGITS = coefficient_digits(10'd256);

  // Port input registers
  logic        write_q;
  logic [4:0]  address_q;
  logic [15:0] data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_q <= 1'b0;
      address_q <= '0;
      data_q <= '0;
    end else begin
      write_q <= cfg_we;
      address_q <= cfg_addr;
      data_q <= cfg_data;
    end
  end

  // Register clock gates. A coefficient register loads only on reset or on a
  // write to its own address, so each pair of taps shares a gate that opens on
  // exactly those edges. The other settings lie at address 16 and above.
  localparam int COEF_PAIRS = (EQ_TAPS + 1) / 2;

  logic [COEF_PAIRS-1:0] coef_clk;
  logic                  setting_clk;

  for (genvar pair = 0; pair < COEF_PAIRS; pair++) begin : g_coef_gate
    rdc_clock_gate u_coef_gate (
      .clk         (clk),
      .enable      (reset | (write_q & address_q[4:1] == 4'(pair))),
      .test_enable (scan_en),
      .gated_clk   (coef_clk[pair])
    );
  end

  rdc_clock_gate u_setting_gate (
    .clk         (clk),
    .enable      (reset | (write_q & address_q[4])),
    .test_enable (scan_en),
    .gated_clk   (setting_clk)
  );

  // Coefficients
  logic [14:0] write_digits;

  assign write_digits = coefficient_digits(data_q[9:0]);

  for (genvar tap = 0; tap < EQ_TAPS; tap++) begin : g_coef
    logic [14:0] digits_q;

    always_ff @(posedge coef_clk[tap / 2]) begin
      if (reset) begin
        digits_q <= (tap == 0) ? UNITY_DIGITS : 15'd0;
      end else if (write_q && address_q == 5'(tap)) begin
        digits_q <= write_digits;
      end
    end

    for (genvar digit = 0; digit < 5; digit++) begin : g_digit
      assign coef_digits[tap][digit] = digits_q[3*digit +: 3];
    end
  end

  // The correlator registers its first stage one edge ahead of the output, so
  // it reads the pattern that this register will hold after that edge.
  logic [15:0] sync_pattern;

  assign sync_pattern_next = (write_q && address_q == 5'd17) ? data_q : sync_pattern;

  // Slicer, sync mark and batch length
  always_ff @(posedge setting_clk) begin
    if (reset) begin
      slicer_threshold <= 7'd16;
      target_level <= 7'd64;
      sync_pattern <= 16'hE9B3;
      sync_threshold <= 12'd1500;
      batch_code <= 3'd0;
    end else if (write_q) begin
      case (address_q)
        5'd16: begin
          slicer_threshold <= data_q[6:0];
          target_level <= data_q[14:8];
        end
        5'd17: sync_pattern <= data_q;
        5'd18: sync_threshold <= data_q[11:0];
        5'd19: batch_code <= (data_q[2:0] > 3'd5) ? 3'd5 : data_q[2:0];
        default: ;
      endcase
    end
  end

endmodule
