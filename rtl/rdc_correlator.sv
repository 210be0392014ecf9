// Soft sync-mark correlator over the last SYNC_LEN equalized samples.
// A pattern bit of 0 negates its sample as ones' complement plus one. Stage 1
// compresses the offset rows to four carry-save vectors and counts the
// increments, and stage 2 adds them up and compares with the threshold.
module rdc_correlator
  import rdc_pkg::*;
(
  input  logic        clk,
  input  logic        free_clk,
  input  logic        reset,
  input  logic        running,
  input  logic [7:0]  samples [SYNC_LEN + 3],
  input  logic [15:0] sync_pattern,
  input  logic [11:0] sync_threshold,
  output logic        sync_hit,
  output logic [12:0] sync_metric
);

  localparam int WIDTH = 13;
  localparam int MIDDLE_WIDTH = 12;
  localparam int MIDDLE_ROWS = 4;

  // Rows are offset by 128 each to avoid sign extension, so the carry-save
  // vectors stay below 2^12. The constant is left out in the first metric
  // after reset, when the first stage holds zeros.
  localparam logic [WIDTH-1:0] ROW_CONSTANT = WIDTH'(-SYNC_LEN * 128);

  // Stage 1 registers one edge ahead of stage 2 but must use the pattern in
  // force at stage 2's edge, so it reads the settings register's next value.
  // It runs on the free-running clock to pick up a pattern written while the
  // datapath is stopped. While stopped it works on the frozen stream one word
  // further back, which holds the samples that the next datapath edge needs.
  logic [MIDDLE_WIDTH-1:0] rows [SYNC_LEN];
  logic [4:0]              negated_count;

  for (genvar position = 0; position < SYNC_LEN; position++) begin : g_row
    logic [7:0] sample;
    logic [7:0] term;

    assign sample = running ? samples[position] : samples[position + 3];
    assign term = sample ^ {8{~sync_pattern[position]}};
    assign rows[position] = MIDDLE_WIDTH'({~term[7], term[6:0]});
  end

  always_comb begin
    negated_count = '0;
    for (int position = 0; position < SYNC_LEN; position++) begin
      negated_count = negated_count + 5'(~sync_pattern[position]);
    end
  end

  logic [MIDDLE_WIDTH-1:0] middle_q [MIDDLE_ROWS];

  rdc_csa_stage #(
    .INPUTS    (SYNC_LEN),
    .OUTPUTS   (MIDDLE_ROWS),
    .WIDTH     (MIDDLE_WIDTH),
    .ROW_MASKS ({SYNC_LEN{MIDDLE_WIDTH'(8'hFF)}})
  ) u_first_stage (
    .clk      (free_clk),
    .reset    (reset),
    .rows_in  (rows),
    .rows_out (middle_q)
  );

  logic [4:0] negated_count_q;
  logic       fresh_q;

  always_ff @(posedge free_clk) begin
    if (reset) begin
      negated_count_q <= '0;
      fresh_q <= 1'b1;
    end else begin
      negated_count_q <= negated_count;
      fresh_q <= 1'b0;
    end
  end

  // Stage 2: metric and threshold
  logic [WIDTH-1:0] metric;

  assign metric = WIDTH'(middle_q[0])
                + WIDTH'(middle_q[1])
                + WIDTH'(middle_q[2])
                + WIDTH'(middle_q[3])
                + WIDTH'(negated_count_q)
                + (fresh_q ? '0 : ROW_CONSTANT);

  always_ff @(posedge clk) begin
    if (reset) begin
      sync_hit <= 1'b0;
      sync_metric <= '0;
    end else begin
      sync_hit <= $signed(metric) > $signed({1'b0, sync_threshold});
      sync_metric <= metric;
    end
  end

endmodule
