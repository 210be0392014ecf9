// Actuator enables, run flags and refill counters. Actuator a serves readers
// 2a and 2a+1. The run flags and refill flags are kept once per reader, so each
// copy sits beside its own reader, and every copy of one actuator holds the
// same value.
module rdc_actuator_ctrl (
  input  logic       clk,
  input  logic       reset_active,

  // Register file
  input  logic       act_we,
  input  logic [1:0] act_wdata,
  output logic [1:0] act_q,
  output logic [1:0] act_refill,

  // Per reader
  output logic [3:0] run_tile,
  output logic [3:0] run_top,
  output logic [3:0] refill,
  output logic [3:0] refill_last
);

  localparam logic [5:0] RefillStart = 6'(rdc_pkg::REFILL_CYCLES);

  logic [1:0][5:0] refill_count;
  logic [1:0][5:0] refill_next;

  // Enable register
  always_ff @(posedge clk) begin
    if (reset_active) begin
      act_q <= 2'b11;
    end else if (act_we) begin
      act_q <= act_wdata;
    end
  end

  // Run flags
  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      run_tile[r] <= act_q[r / 2];
    end
  end

  always_ff @(posedge clk) begin
    run_top <= run_tile;
  end

  // Refill counters
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      if (reset_active || !run_top[2 * a]) begin
        refill_next[a] = RefillStart;
      end else if (refill_count[a] != 6'd0) begin
        refill_next[a] = refill_count[a] - 6'd1;
      end else begin
        refill_next[a] = 6'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    refill_count <= refill_next;
  end

  // Refill flags, registered from the counters' next values
  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      refill[r] <= refill_next[r / 2] != 6'd0;
      refill_last[r] <= refill_next[r / 2] == 6'd1;
    end
  end

  assign act_refill[0] = refill[0];
  assign act_refill[1] = refill[2];

endmodule
