// Sum of the three tiles' 10-bit errors of one word, sign extended to 12 bits.
// The errors are saved into two rows by one level of full adders, and a Sklansky
// carry network adds the rows, so the sum takes a few gate levels where a
// ripple of full adders takes twelve.
module rdc_error_sum (
  input  logic [29:0] errors,
  output logic [11:0] sum
);

  logic [11:0] first;
  logic [11:0] second;
  logic [11:0] third;
  logic [11:0] save_sum;
  logic [11:0] save_carry;
  (* keep *) logic [4:0][11:0] carry_generate;
  (* keep *) logic [4:0][11:0] carry_propagate;

  // Last bit of the lower half of the 2^level block that holds bit i
  function automatic int half_end(int i, int level);
    return (i >> level << level) + (1 << (level - 1)) - 1;
  endfunction

  assign first = {{2{errors[9]}}, errors[9:0]};
  assign second = {{2{errors[19]}}, errors[19:10]};
  assign third = {{2{errors[29]}}, errors[29:20]};

  // Carry-save row
  assign save_sum = first ^ second ^ third;
  assign save_carry = {(first[10:0] & second[10:0]) | (first[10:0] & third[10:0])
                       | (second[10:0] & third[10:0]), 1'b0};

  // Carry network
  // Every level's nets are kept, because synthesis otherwise folds the network
  // back into a ripple chain, which held the error return to 420 ps in the fast
  // top's global route (run P41).
  always_comb begin
    carry_generate[0] = save_sum & save_carry;
    carry_propagate[0] = save_sum ^ save_carry;
    for (int level = 1; level < 5; level++) begin
      carry_generate[level] = carry_generate[level - 1];
      carry_propagate[level] = carry_propagate[level - 1];
      for (int i = 0; i < 12; i++) begin
        if ((i >> (level - 1)) % 2 == 1) begin
          carry_generate[level][i] = carry_generate[level - 1][i]
            | (carry_propagate[level - 1][i] & carry_generate[level - 1][half_end(i, level)]);
          carry_propagate[level][i] = carry_propagate[level - 1][i]
            & carry_propagate[level - 1][half_end(i, level)];
        end
      end
    end
  end

  assign sum = carry_propagate[0] ^ {carry_generate[4][10:0], 1'b0};

endmodule
