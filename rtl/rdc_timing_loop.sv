// Timing loop of one reader. The three tiles' timing errors are summed and
// shifted into the proportional and integral terms, which the frequency
// integrator and the 24-bit phase accumulator take one edge later. The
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
  input  logic        refill,
  input  logic        loop_en,
  input  logic [3:0]  kp_shift,
  input  logic [3:0]  ki_shift,
  input  logic [2:0]  pi_delay,
  input  logic        freq_we,
  input  logic [23:0] freq_wdata,
  input  logic [29:0] ted_error,
  output logic [23:0] phase_acc,
  output logic [23:0] freq,
  output logic [5:0]  phase_mu,
  output logic [6:0]  pi_coarse
);

  logic [11:0] error_sum;
  logic [23:0] error_wide;
  logic        terms_en;
  logic [23:0] proportional_term;
  logic [23:0] integral_term;
  logic [23:0] phase_next;
  logic [23:0] phase_acc_loop;
  logic [23:11] phase_acc_fanout;
  logic [6:0]  coarse_history [1:PI_HIST_DEPTH-1];
  logic [3:0]  history_index;
  logic [6:0]  coarse_used;
  logic [6:0]  coarse_diff;

  // Error sum and loop terms
  assign error_sum = {{2{ted_error[9]}}, ted_error[9:0]}
                   + {{2{ted_error[19]}}, ted_error[19:10]}
                   + {{2{ted_error[29]}}, ted_error[29:20]};
  assign error_wide = {{12{error_sum[11]}}, error_sum};
  assign terms_en = loop_en & ~refill;

  always_ff @(posedge gated_clk) begin
    if (reset || !terms_en) begin
      proportional_term <= '0;
      integral_term <= '0;
    end else begin
      proportional_term <= error_wide << kp_shift;
      integral_term <= error_wide << ki_shift;
    end
  end

  // Phase accumulator pair
  assign phase_next = phase_acc_loop + freq - proportional_term;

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
  // the gated logic receives the edge.
  always_ff @(posedge clk) begin
    if (reset) begin
      freq <= '0;
    end else if (freq_we) begin
      freq <= freq_wdata;
    end else if (run) begin
      freq <= freq - integral_term;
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
