// Carry-save reduction of equal-width rows by levels of 3:2 compressors,
// followed by the pipeline register. ROW_MASKS marks the bits of each input row
// that can be 1. The masks are carried through the levels, and a register bit
// is built only where the reduced row can be 1, so no flop holds a constant.
module rdc_csa_stage #(
  parameter int INPUTS = 3,
  parameter int OUTPUTS = 2,
  parameter int WIDTH = 8,
  parameter logic [INPUTS-1:0][WIDTH-1:0] ROW_MASKS = '1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] rows_in [INPUTS],
  output logic [WIDTH-1:0] rows_out [OUTPUTS]
);

  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = (count / 3) * 2 + (count % 3);
    end
    return count;
  endfunction

  function automatic int level_count(int rows, int target);
    int count;
    int levels;
    count = rows;
    levels = 0;
    for (int step = 0; step < 64; step++) begin
      if (count > target && count > 2) begin
        count = (count / 3) * 2 + (count % 3);
        levels = levels + 1;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(INPUTS, OUTPUTS);
  localparam int FINAL_ROWS = rows_after(INPUTS, LEVELS);

  // Bits that can be 1 after a number of levels, following the grouping below
  function automatic logic [WIDTH-1:0] reduced_mask(int levels, int row);
    logic [INPUTS-1:0][WIDTH-1:0] masks;
    logic [INPUTS-1:0][WIDTH-1:0] next_masks;
    int count;
    int groups;
    logic [WIDTH-1:0] first;
    logic [WIDTH-1:0] second;
    logic [WIDTH-1:0] third;
    masks = ROW_MASKS;
    count = INPUTS;
    for (int level = 0; level < levels; level++) begin
      next_masks = '0;
      groups = count / 3;
      for (int group = 0; group < groups; group++) begin
        first = masks[3 * group];
        second = masks[3 * group + 1];
        third = masks[3 * group + 2];
        next_masks[2 * group] = first | second | third;
        next_masks[2 * group + 1] = {(first[WIDTH-2:0] & second[WIDTH-2:0])
                                   | (first[WIDTH-2:0] & third[WIDTH-2:0])
                                   | (second[WIDTH-2:0] & third[WIDTH-2:0]), 1'b0};
      end
      for (int rest = 0; rest < count - 3 * groups; rest++) begin
        next_masks[2 * groups + rest] = masks[3 * groups + rest];
      end
      masks = next_masks;
      count = (count / 3) * 2 + (count % 3);
    end
    return masks[row];
  endfunction

  // Compression levels
  logic [WIDTH-1:0] reduced [FINAL_ROWS];

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(INPUTS, level);
    localparam int GROUPS = COUNT / 3;
    localparam int REST = COUNT - 3 * GROUPS;

    logic [WIDTH-1:0] level_in [COUNT];
    logic [WIDTH-1:0] level_out [2 * GROUPS + REST];

    if (level == 0) begin : g_first
      assign level_in = rows_in;
    end else begin : g_next
      assign level_in = g_level[level - 1].level_out;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-2:0] majority;

      assign first = level_in[3 * group];
      assign second = level_in[3 * group + 1];
      assign third = level_in[3 * group + 2];

      // The carry out of the top bit is dropped, so sums are modulo 2^WIDTH
      assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0])
                      | (first[WIDTH-2:0] & third[WIDTH-2:0])
                      | (second[WIDTH-2:0] & third[WIDTH-2:0]);
      assign level_out[2 * group] = first ^ second ^ third;
      assign level_out[2 * group + 1] = {majority, 1'b0};
    end

    for (genvar rest = 0; rest < REST; rest++) begin : g_rest
      assign level_out[2 * GROUPS + rest] = level_in[3 * GROUPS + rest];
    end
  end

  if (LEVELS == 0) begin : g_through
    assign reduced = rows_in;
  end else begin : g_reduced
    assign reduced = g_level[LEVELS - 1].level_out;
  end

  // Pipeline register
  for (genvar row = 0; row < OUTPUTS; row++) begin : g_output
    if (row >= FINAL_ROWS) begin : g_empty
      assign rows_out[row] = '0;
    end else begin : g_row
      localparam logic [WIDTH-1:0] MASK = reduced_mask(LEVELS, row);

      for (genvar position = 0; position < WIDTH; position++) begin : g_bit
        if (MASK[position]) begin : g_flop
          logic bit_q;

          always_ff @(posedge clk) begin
            if (reset) begin
              bit_q <= 1'b0;
            end else begin
              bit_q <= reduced[row][position];
            end
          end

          assign rows_out[row][position] = bit_q;
        end else begin : g_zero
          assign rows_out[row][position] = 1'b0;
        end
      end
    end
  end

endmodule
