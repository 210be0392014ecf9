// Register map decode of one word address (AXI byte address bits 11 to 2)
module rdc_reg_decode (
  input  logic [9:0]  word_addr,
  output logic [3:0]  reader_select,
  output logic [3:0]  word,
  output logic        coef,
  output logic        mapped,
  output logic [3:0]  global_word,
  output logic [8:0]  reader_word,
  output logic        tile,
  output logic [4:0]  cfg_addr
);

  localparam int WordLast = 8;

  localparam logic [3:0] WordLms = 4'd2;
  localparam logic [3:0] WordSlicer = 4'd3;
  localparam logic [3:0] WordSyncPattern = 4'd4;
  localparam logic [3:0] WordSyncThreshold = 4'd5;

  logic [3:0] group;
  logic [5:0] offset;
  logic       global_space;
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
  assign reader_register = in_reader && offset[5:4] == 2'b00 && int'(word) <= WordLast;
  assign coef = in_reader && offset[5:4] == 2'b10 && int'(word) < rdc_pkg::EQ_TAPS;
  assign mapped = (global_space && offset[5:2] == 4'd0) || reader_register || coef;

  // One-hot word selects, zero outside the mapped registers
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      global_word[w] = global_space && offset[5:2] == 4'd0 && word == 4'(w);
    end
    for (int w = 0; w <= WordLast; w++) begin
      reader_word[w] = reader_register && word == 4'(w);
    end
  end

  // Settings held in the tiles and their cfg port address
  assign tile = coef || (reader_register && word >= WordLms && word <= WordSyncThreshold);

  always_comb begin
    if (coef) begin
      cfg_addr = {1'b0, word};
    end else begin
      case (word)
        WordSlicer: cfg_addr = 5'd16;
        WordSyncPattern: cfg_addr = 5'd17;
        WordSyncThreshold: cfg_addr = 5'd18;
        default: cfg_addr = 5'd19;
      endcase
    end
  end

endmodule
