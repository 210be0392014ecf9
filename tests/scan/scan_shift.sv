// Shifts random bits through every scan chain and checks each scan output
module scan_shift #(
  parameter int CHAINS = 4,
  parameter int MAX_LENGTH = 4096
) (
  output bit                clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real PERIOD_NS = 5.0;
  localparam int EXTRA_CYCLES = 64;

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + EXTRA_CYCLES];
  logic seen [CHAINS][MAX_LENGTH + EXTRA_CYCLES];

  // The delay at which a chain's output follows its input, or -1
  function automatic int measured_delay(int chain, int cycles);
    for (int delay = 0; delay + EXTRA_CYCLES <= cycles; delay++) begin
      bit aligned;
      aligned = 1'b1;
      for (int t = delay; t < cycles && aligned; t++) begin
        if (seen[chain][t] !== (pattern[chain][t - delay] ^ invert[chain])
            && seen[chain][t] !== (pattern[chain][t - delay] ^ !invert[chain])) begin
          aligned = 1'b0;
        end
      end
      if (aligned) return delay;
    end
    return -1;
  endfunction

  initial begin
    int chains;
    int cycles;
    int longest;
    int passed;
    int failed;
    int value;

    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $display("FAIL  chains: the netlist's chain list gives %0d chains, the bench has %0d", chains, CHAINS);
      $display("0 passed, 1 failed");
      $error("no chain list");
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      if ($value$plusargs($sformatf("length_%0d=%%d", chain), value)) length[chain] = value;
      if ($value$plusargs($sformatf("invert_%0d=%%d", chain), value)) invert[chain] = value[0];
      if (length[chain] > longest) longest = length[chain];
    end
    if (longest > MAX_LENGTH) begin
      $display("FAIL  chains: a chain of %0d flops is longer than the bench's %0d", longest, MAX_LENGTH);
      $display("0 passed, 1 failed");
      $error("chain too long");
      $finish;
    end
    cycles = longest + EXTRA_CYCLES;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int t = 0; t < cycles; t++) pattern[chain][t] = 1'($urandom);
    end
    $display("shift: %0d chains, longest %0d flops, %0d cycles at %0.1f ns", CHAINS, longest, cycles, PERIOD_NS);

    // Edge t, scan_in bit t after it, scan_out seen before edge t+1
    #(PERIOD_NS * 0.5);
    for (int t = 0; t < cycles; t++) begin
      clk = 1'b1;
      #(PERIOD_NS * 0.1);
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][t];
      #(PERIOD_NS * 0.4);
      clk = 1'b0;
      #(PERIOD_NS * 0.4);
      for (int chain = 0; chain < CHAINS; chain++) seen[chain][t] = scan_out[chain];
      #(PERIOD_NS * 0.1);
    end

    // A chain of length L that inverts P times gives scan_in of cycle t at scan_out in cycle t+L.
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int first_wrong;
      int delay;

      if (length[chain] < 1) begin
        $display("FAIL  chain %0d: no length in the chain list", chain);
        failed++;
        continue;
      end
      wrong = 0;
      first_wrong = -1;
      for (int t = length[chain]; t < cycles; t++) begin
        if (seen[chain][t] !== (pattern[chain][t - length[chain]] ^ invert[chain])) begin
          if (wrong == 0) first_wrong = t;
          wrong++;
        end
      end
      if (wrong == 0) begin
        $display("PASS  chain %0d: %0d bits out after %0d cycles, %0s", chain, cycles - length[chain], length[chain],
                 invert[chain] ? "inverted" : "true");
        passed++;
      end else begin
        delay = measured_delay(chain, cycles);
        $display("FAIL  chain %0d: %0d of %0d bits wrong after %0d cycles (%0s), first in cycle %0d; %0s", chain, wrong,
                 cycles - length[chain], length[chain], invert[chain] ? "inverted" : "true", first_wrong,
                 delay < 0 ? "the input is not seen at any delay" : $sformatf("it comes out after %0d cycles", delay));
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("scan shift failed");
    $finish;
  end

endmodule
