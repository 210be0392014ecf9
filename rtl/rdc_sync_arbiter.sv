// Sync mark arbitration of one reader. A sample is chosen when its tile
// reports a hit and its metric is a local maximum of the stream, taken across
// word boundaries with the earlier sample winning a tie. The decision for a
// word waits for the next word's first metric, and after a chosen sample the
// next SYNC_LEN-1 samples are ignored.
module rdc_sync_arbiter
  import rdc_pkg::*;
(
  input  logic        gated_clk,
  input  logic        reset,
  input  logic        refill,
  input  logic [2:0]  sync_hit,
  input  logic [38:0] sync_metric,
  output logic        sync_found,
  output logic [1:0]  sync_index
);

  localparam int HoldWidth = 5;
  localparam logic [HoldWidth-1:0] HoldAfterLast = HoldWidth'(SYNC_LEN - 3);

  logic [2:0]            next_hit;
  logic [12:0]           next_metric [3];
  logic [2:0]            word_hit;
  logic [12:0]           word_metric [3];
  logic [12:0]           last_metric;
  logic [HoldWidth-1:0]  hold_count;
  logic [HoldWidth-1:0]  hold_next;
  logic [12:0]           metric [-1:3];
  logic [2:0]            candidate;

  // Metric window
  // next_* holds word w+1 while word_* holds word w, so the stream is seen
  // from the last sample of word w-1 to the first of word w+1.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      next_hit <= '0;
      word_hit <= '0;
      last_metric <= '0;
      for (int p = 0; p < 3; p++) begin
        next_metric[p] <= '0;
        word_metric[p] <= '0;
      end
    end else begin
      next_hit <= sync_hit;
      word_hit <= next_hit;
      last_metric <= word_metric[2];
      for (int p = 0; p < 3; p++) begin
        next_metric[p] <= sync_metric[13*p +: 13];
        word_metric[p] <= next_metric[p];
      end
    end
  end

  // Local maximum
  assign metric[-1] = last_metric;
  assign metric[0] = word_metric[0];
  assign metric[1] = word_metric[1];
  assign metric[2] = word_metric[2];
  assign metric[3] = next_metric[0];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      candidate[k] = word_hit[k]
                   && signed'(metric[k]) > signed'(metric[k-1])
                   && signed'(metric[k]) >= signed'(metric[k+1])
                   && HoldWidth'(k) >= hold_count;
    end
  end

  // Earliest candidate
  always_comb begin
    if (candidate[0]) begin
      sync_found = 1'b1;
      sync_index = 2'd0;
    end else if (candidate[1]) begin
      sync_found = 1'b1;
      sync_index = 2'd1;
    end else if (candidate[2]) begin
      sync_found = 1'b1;
      sync_index = 2'd2;
    end else begin
      sync_found = 1'b0;
      sync_index = 2'd0;
    end
  end

  // Hold-off
  // hold_count is the number of samples, from the start of the word being
  // decided, that may not be chosen. A chosen sample sets it to cover the
  // rest of the mark length beyond this word. It loads 0 on every edge of the
  // refill, so a sample chosen on the refill's frozen or mixed words, or
  // before the stop, never holds off a sample of a valid word.
  always_comb begin
    if (sync_found) begin
      hold_next = HoldAfterLast + HoldWidth'(sync_index);
    end else if (hold_count > HoldWidth'(3)) begin
      hold_next = hold_count - HoldWidth'(3);
    end else begin
      hold_next = '0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset || refill) begin
      hold_count <= '0;
    end else begin
      hold_count <= hold_next;
    end
  end

  // Written as a step so that it also holds from a random start
  hold_in_range: assert property (@(posedge gated_clk)
    hold_count <= HoldWidth'(SYNC_LEN - 1) |=> hold_count <= HoldWidth'(SYNC_LEN - 1));

endmodule
