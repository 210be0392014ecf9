// Requests from the AXI slave, taken on clk beside it before they fan out
module rdc_request_register (
  input  logic        clk,

  // From the AXI slave
  input  logic        axi_reset_in,
  input  logic        write_request_in,
  input  logic [3:0]  write_reader_in,
  input  logic [3:0]  write_global_word_in,
  input  logic [8:0]  write_reader_word_in,
  input  logic        write_mapped_in,
  input  logic        write_tile_in,
  input  logic [4:0]  write_cfg_addr_in,
  input  logic [31:0] write_data_in,
  input  logic [3:0]  write_strb_in,
  input  logic        read_request_in,
  input  logic [3:0]  read_reader_in,
  input  logic [3:0]  read_global_word_in,
  input  logic [8:0]  read_reader_word_in,
  input  logic        read_coef_in,
  input  logic [3:0]  read_word_in,
  input  logic        read_mapped_in,
  input  logic [rdc_pkg::EQ_TAPS-1:0] coef_select_in,

  // To the register file and the readers
  output logic        axi_reset,
  output logic        write_request,
  output logic [3:0]  write_reader,
  output logic [3:0]  write_global_word,
  output logic [8:0]  write_reader_word,
  output logic        write_mapped,
  output logic        write_tile,
  output logic [4:0]  write_cfg_addr,
  output logic [31:0] write_data,
  output logic [3:0]  write_strb,
  output logic        read_request,
  output logic [3:0]  read_reader,
  output logic [3:0]  read_global_word,
  output logic [8:0]  read_reader_word,
  output logic        read_coef,
  output logic [3:0]  read_word,
  output logic        read_mapped,
  output logic [rdc_pkg::EQ_TAPS-1:0] coef_select
);

  // No reset of their own. Each flop follows a slave register that both
  // resets clear, so it holds a reset value one edge after the slave does.
  always_ff @(posedge clk) begin
    axi_reset <= axi_reset_in;
  end

  // Write
  always_ff @(posedge clk) begin
    write_request <= write_request_in;
    write_reader <= write_reader_in;
    write_global_word <= write_global_word_in;
    write_reader_word <= write_reader_word_in;
    write_mapped <= write_mapped_in;
    write_tile <= write_tile_in;
    write_cfg_addr <= write_cfg_addr_in;
    write_data <= write_data_in;
    write_strb <= write_strb_in;
  end

  // Read
  always_ff @(posedge clk) begin
    read_request <= read_request_in;
    read_reader <= read_reader_in;
    read_global_word <= read_global_word_in;
    read_reader_word <= read_reader_word_in;
    read_coef <= read_coef_in;
    read_word <= read_word_in;
    read_mapped <= read_mapped_in;
    coef_select <= coef_select_in;
  end

endmodule
