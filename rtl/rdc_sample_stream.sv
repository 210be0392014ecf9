// History of one reader's sample stream, seen from the tile's own phase
module rdc_sample_stream #(
  parameter int WIDTH = 9,
  parameter int LENGTH = 16
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [1:0]       tile_phase,
  input  logic [WIDTH-1:0] own_sample,
  input  logic [WIDTH-1:0] sample_a,
  input  logic [WIDTH-1:0] sample_b,
  output logic [WIDTH-1:0] relative [LENGTH]
);

  // Sample x places before our newest one comes from our own phase when x is
  // a multiple of 3, from phase b (the phase before ours) when x is 3k+1 and
  // from phase a when x is 3k+2.
  localparam int OWN_WORDS = (LENGTH - 1) / 3 + 1;
  localparam int BEFORE_WORDS = (LENGTH - 2) / 3 + 1;
  localparam int TWO_BEFORE_WORDS = (LENGTH - 3) / 3 + 1;

  // Phase strap, registered. It never changes and the clock runs in reset,
  // so no reset is needed.
  logic phase_zero_q;
  logic phase_two_q;

  always_ff @(posedge clk) begin
    phase_zero_q <= tile_phase == 2'd0;
    phase_two_q <= tile_phase == 2'd2;
  end

  // Newest word and the one before
  logic [WIDTH-1:0] a_now_q;
  logic [WIDTH-1:0] a_last_q;
  logic [WIDTH-1:0] b_now_q;
  logic [WIDTH-1:0] b_last_q;
  logic [WIDTH-1:0] before_newest;
  logic [WIDTH-1:0] two_before_newest;

  always_ff @(posedge clk) begin
    if (reset) begin
      a_now_q <= '0;
      a_last_q <= '0;
      b_now_q <= '0;
      b_last_q <= '0;
    end else begin
      a_now_q <= sample_a;
      a_last_q <= a_now_q;
      b_now_q <= sample_b;
      b_last_q <= b_now_q;
    end
  end

  // Phase b belongs to the previous word when we are phase 0, and phase a
  // belongs to the same word only when we are phase 2. The choice is made
  // once here, and the older history shifts the chosen samples.
  assign before_newest = phase_zero_q ? b_last_q : b_now_q;
  assign two_before_newest = phase_two_q ? a_now_q : a_last_q;

  // Older words. They have no reset of their own, because every word that
  // enters them is held at 0 in reset (the newest words here, the Farrow and
  // FIR outputs), and a core reset of 16 cycles shifts zeros through them all.
  logic [WIDTH-1:0] own_history [OWN_WORDS];
  logic [WIDTH-1:0] before_history [1:BEFORE_WORDS-1];
  logic [WIDTH-1:0] two_before_history [1:TWO_BEFORE_WORDS-1];

  always_ff @(posedge clk) begin
    own_history[0] <= own_sample;
    before_history[1] <= before_newest;
    two_before_history[1] <= two_before_newest;
    for (int word = 1; word < OWN_WORDS; word++) begin
      own_history[word] <= own_history[word - 1];
    end
    for (int word = 2; word < BEFORE_WORDS; word++) begin
      before_history[word] <= before_history[word - 1];
    end
    for (int word = 2; word < TWO_BEFORE_WORDS; word++) begin
      two_before_history[word] <= two_before_history[word - 1];
    end
  end

  for (genvar x = 0; x < LENGTH; x++) begin : g_relative
    if (x % 3 == 0) begin : g_own
      assign relative[x] = own_history[x / 3];
    end else if (x == 1) begin : g_before_newest
      assign relative[x] = before_newest;
    end else if (x == 2) begin : g_two_before_newest
      assign relative[x] = two_before_newest;
    end else if (x % 3 == 1) begin : g_before
      assign relative[x] = before_history[x / 3];
    end else begin : g_two_before
      assign relative[x] = two_before_history[x / 3];
    end
  end

endmodule
