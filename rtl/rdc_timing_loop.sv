// Timing loop of one reader. The three tiles' timing errors are summed into
// the terms register, beside the loop gains, and one edge later the shifted
// terms feed the frequency integrator and the 24-bit phase accumulator. The
// accumulator is held twice: one copy closes the loop, the other feeds the
// coarse code port and the fractional phase of the tiles, which is measured
// from the coarse code that the words now entering the interpolators saw.
module rdc_timing_loop
  import rdc_pkg::*;
(
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        reset,
  input  logic        run,
  input  logic        run_next,
  input  logic        refill,
  input  logic        loop_en,
  input  logic [3:0]  kp_shift,
  input  logic [3:0]  ki_shift,
  input  logic [2:0]  pi_delay,
  input  logic        freq_we,
  input  logic [23:0] freq_wdata,
  input  logic [2:0]  freq_wstrb,
  input  logic [29:0] ted_error,
  output logic [23:0] phase_acc,
  output logic [23:0] freq,
  output logic [5:0]  phase_mu,
  output logic [6:0]  pi_coarse
);

  localparam int SumPhase = 0;
  localparam int SumFreq = 1;

  logic [11:0] error_sum;
  logic        terms_en;
  logic [11:0] terms_sum;
  logic [3:0]  kp_shift_held;
  logic [3:0]  ki_shift_held;
  logic [23:0] terms_wide;
  logic [23:0] proportional_term;
  logic [23:0] integral_term;

  logic [1:0][23:0] sum_left;
  logic [1:0][23:0] sum_right;
  logic [1:0][23:0] sum_result;
  (* keep *) logic [1:0][5:0][23:0] carry_generate;
  (* keep *) logic [1:0][5:0][23:0] carry_propagate;

  logic [23:0]  phase_next;
  logic [23:0]  freq_step;
  logic [23:0]  freq_written;
  logic [23:0]  phase_acc_loop;
  logic [23:11] phase_acc_fanout;
  logic [6:0]   coarse_history [1:PI_HIST_DEPTH-1];
  logic [3:0]   history_index;
  logic [6:0]   coarse_used;
  logic [6:0]   coarse_diff;

  // Last bit of the lower half of the 2^level block that holds bit i
  function automatic int half_end(int i, int level);
    return (i >> level << level) + (1 << (level - 1)) - 1;
  endfunction

  // Carry networks
  // The accumulator and the integrator must each update in one cycle, and
  // both end in a Sklansky carry network. Each subtracts its loop term as the
  // complement with a carry in of 1. Every level's nets are kept, because
  // synthesis otherwise folds a network that its estimate finds early enough
  // back into a ripple chain, and the placed top then missed on these loops.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      carry_generate[s][0] = sum_left[s] & sum_right[s];
      carry_propagate[s][0] = sum_left[s] ^ sum_right[s];
      carry_generate[s][0][0] = carry_generate[s][0][0] | carry_propagate[s][0][0];
      for (int level = 1; level < 6; level++) begin
        carry_generate[s][level] = carry_generate[s][level - 1];
        carry_propagate[s][level] = carry_propagate[s][level - 1];
        for (int i = 0; i < 24; i++) begin
          if ((i >> (level - 1)) % 2 == 1) begin
            carry_generate[s][level][i] = carry_generate[s][level - 1][i]
              | (carry_propagate[s][level - 1][i] & carry_generate[s][level - 1][half_end(i, level)]);
            carry_propagate[s][level][i] = carry_propagate[s][level - 1][i]
              & carry_propagate[s][level - 1][half_end(i, level)];
          end
        end
      end
      sum_result[s] = carry_propagate[s][0] ^ {carry_generate[s][5][22:0], 1'b1};
    end
  end

  // Error sum and loop gains
  rdc_carry_save_add #(.WIDTH(12)) u_error_sum (
    .first    ({{2{ted_error[9]}}, ted_error[9:0]}),
    .second   ({{2{ted_error[19]}}, ted_error[19:10]}),
    .third    ({{2{ted_error[29]}}, ted_error[29:20]}),
    .carry_in (1'b0),
    .sum      (error_sum)
  );
  // The terms register loads 0 on the last active edge before a stop, where
  // run_next has already cleared, and on every edge of the refill. It is then
  // 0 from the stop to the end of the refill, so the first active edge after
  // a restart applies no term from data taken before the stop.
  assign terms_en = loop_en & run_next & ~refill;

  always_ff @(posedge gated_clk) begin
    if (reset || !terms_en) begin
      terms_sum <= '0;
    end else begin
      terms_sum <= error_sum;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      kp_shift_held <= '0;
      ki_shift_held <= '0;
    end else begin
      kp_shift_held <= kp_shift;
      ki_shift_held <= ki_shift;
    end
  end

  // Loop terms
  // The shifts by the held gains are the only logic that shares the accumulate
  // cycle with the three-operand add. They are kept out of the error return,
  // which also crosses the tile boundary and is the top's tightest cycle at
  // 625 ps with the sum and the shifts in it.
  assign terms_wide = {{12{terms_sum[11]}}, terms_sum};
  assign proportional_term = terms_wide << kp_shift_held;
  assign integral_term = terms_wide << ki_shift_held;

  // Phase accumulator pair
  // The three operands are saved into two rows ahead of the carry network.
  assign sum_left[SumPhase] = phase_acc_loop ^ freq ^ ~proportional_term;
  assign sum_right[SumPhase] = {(phase_acc_loop[22:0] & freq[22:0])
                              | (phase_acc_loop[22:0] & ~proportional_term[22:0])
                              | (freq[22:0] & ~proportional_term[22:0]), 1'b0};
  assign phase_next = sum_result[SumPhase];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      phase_acc_loop <= '0;
      phase_acc_fanout <= '0;
    end else begin
      phase_acc_loop <= phase_next;
      phase_acc_fanout <= phase_next[23:11];
    end
  end

  assign phase_acc = phase_acc_loop;

  // Frequency integrator
  // It runs on the free-running clock so that a FREQ write to a stopped
  // reader is kept. The integration step is enabled by run, which is when
  // the gated logic receives the edge. The write is merged under its byte
  // strobes and chosen after the adder, so it adds no depth to the step.
  assign sum_left[SumFreq] = freq;
  assign sum_right[SumFreq] = ~integral_term;
  assign freq_step = sum_result[SumFreq];

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      freq_written[8 * b +: 8] = freq_wstrb[b] ? freq_wdata[8 * b +: 8] : freq[8 * b +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      freq <= '0;
    end else if (freq_we) begin
      freq <= freq_written;
    end else if (run) begin
      freq <= freq_step;
    end
  end

  // Coarse code port and history
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      pi_coarse <= '0;
      for (int i = 1; i < PI_HIST_DEPTH; i++) begin
        coarse_history[i] <= '0;
      end
    end else begin
      pi_coarse <= phase_acc_fanout[23:17];
      coarse_history[1] <= pi_coarse;
      for (int i = 2; i < PI_HIST_DEPTH; i++) begin
        coarse_history[i] <= coarse_history[i-1];
      end
    end
  end

  // Fractional phase, saturated to 0..63
  // Only the coarse field takes part in the subtraction, because the
  // history holds no fraction. A negative difference gives 0 and one of a
  // whole coarse step or more gives 63.
  assign history_index = {1'b0, pi_delay} + 4'd3;
  assign coarse_used = coarse_history[history_index];
  assign coarse_diff = phase_acc_fanout[23:17] - coarse_used;

  always_comb begin
    if (coarse_diff[6]) begin
      phase_mu = 6'd0;
    end else if (coarse_diff[5:0] != 6'd0) begin
      phase_mu = 6'd63;
    end else begin
      phase_mu = phase_acc_fanout[16:11];
    end
  end

endmodule
