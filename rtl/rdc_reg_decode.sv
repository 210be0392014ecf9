// Register map decode of one word address (AXI byte address bits 11 to 2)
module rdc_reg_decode (
  input  logic [9:0]  word_addr,
  output logic        global_space,
  output logic [3:0]  reader_select,
  output logic [3:0]  word,
  output logic        coef,
  output logic        mapped
);

  localparam logic [3:0] WordLast = 4'd8;

  logic [3:0] group;
  logic [5:0] offset;
  logic       in_reader;
  logic       reader_register;

  assign group = word_addr[9:6];
  assign offset = word_addr[5:0];
  assign word = offset[3:0];

  // Spaces
  assign global_space = group == 4'd0;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      reader_select[r] = group == 4'(r + 1);
    end
  end

  assign in_reader = |reader_select;

  // Registers of a reader space, coefficients from byte offset 0x80
  assign reader_register = in_reader && offset[5:4] == 2'b00 && word <= WordLast;
  assign coef = in_reader && offset[5:4] == 2'b10 && int'(word) < rdc_pkg::EQ_TAPS;
  assign mapped = (global_space && offset[5:2] == 4'd0) || reader_register || coef;

endmodule
