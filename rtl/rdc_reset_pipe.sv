// Core reset pipeline and its copies toward the readers and tiles
module rdc_reset_pipe (
  input  logic       clk,
  input  logic       rst_n,
  output logic       reset_active,
  output logic [3:0] reader_reset,
  output logic [3:0] tile_rst_n
);

  logic reset_q1;
  logic reset_q2;

  always_ff @(posedge clk) begin
    reset_q1 <= !rst_n;
  end

  always_ff @(posedge clk) begin
    reset_q2 <= reset_q1;
  end

  assign reset_active = reset_q2;

  // One copy of reset_q2 per reader, and its inverse for that reader's three
  // tiles. They load from reset_q1, so every copy holds the value of reset_q2
  // in every cycle and only the fan-out is split.
  always_ff @(posedge clk) begin
    reader_reset <= {4{reset_q1}};
  end

  always_ff @(posedge clk) begin
    tile_rst_n <= {4{!reset_q1}};
  end

endmodule
