// Sum of three operands and a carry in, modulo 2^WIDTH. A row of full adders
// saves the operands into two rows, the carry in takes the free lowest bit of
// the carry row, and a Sklansky carry network adds the two rows, so the sum
// takes a few gate levels where synthesis makes a ripple of full adders.
module rdc_carry_save_add #(
  parameter int WIDTH = 12
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  input  logic [WIDTH-1:0] third,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int Levels = $clog2(WIDTH);

  logic [WIDTH-1:0] save_sum;
  logic [WIDTH-1:0] save_carry;
  (* keep *) logic [Levels:0][WIDTH-1:0] carry_generate;
  (* keep *) logic [Levels:0][WIDTH-1:0] carry_propagate;

  // Last bit of the lower half of the 2^level block that holds bit i
  function automatic int half_end(int i, int level);
    return (i >> level << level) + (1 << (level - 1)) - 1;
  endfunction

  // Carry-save row
  assign save_sum = first ^ second ^ third;
  assign save_carry = {(first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0])
                       | (second[WIDTH-2:0] & third[WIDTH-2:0]), carry_in};

  // Carry network
  // Every level's nets are kept, because synthesis otherwise folds the network
  // back into a ripple chain. The error return's ripple took 420 ps in the fast
  // top's global route (run P41).
  always_comb begin
    carry_generate[0] = save_sum & save_carry;
    carry_propagate[0] = save_sum ^ save_carry;
    for (int level = 1; level <= Levels; level++) begin
      carry_generate[level] = carry_generate[level - 1];
      carry_propagate[level] = carry_propagate[level - 1];
      for (int i = 0; i < WIDTH; i++) begin
        if ((i >> (level - 1)) % 2 == 1) begin
          carry_generate[level][i] = carry_generate[level - 1][i]
            | (carry_propagate[level - 1][i] & carry_generate[level - 1][half_end(i, level)]);
          carry_propagate[level][i] = carry_propagate[level - 1][i]
            & carry_propagate[level - 1][half_end(i, level)];
        end
      end
    end
  end

  assign sum = carry_propagate[0] ^ {carry_generate[Levels][WIDTH-2:0], 1'b0};

endmodule
