// ============================================================================
// scan_shift_checker.sv -- flushes patterns through scan chains
// ============================================================================

module scan_shift_checker #(
  parameter int CHAINS  = 4,
  parameter int PATTERN = 128
) (
  input  logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // --------------------------------------------------------------------------
  // Chain lengths
  // --------------------------------------------------------------------------
  // Each word is the chain's flop count times two, plus one if the chain
  // inverts, as the chain tracer writes it.
  logic [31:0] words [0:CHAINS-1];
  int          length [CHAINS];
  logic        invert [CHAINS];
  int          longest;

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  // A 0011 pattern with a phase of its own on each chain, then a walking one
  // at a different place on each chain, repeated.
  function automatic logic stream_bit(int chain, int cycle);
    int phase;
    phase = cycle % PATTERN;
    if (phase < PATTERN / 2) begin
      return 1'(((phase + chain) >> 1) & 1);
    end
    return 1'(phase == PATTERN / 2 + 1 + chain % (PATTERN / 2 - 2));
  endfunction

  // --------------------------------------------------------------------------
  // Flush
  // --------------------------------------------------------------------------
  int mismatches [CHAINS];
  int checked [CHAINS];
  int failed;

  initial begin
    string path;
    logic  expected;

    scan_in = '0;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN FAIL: no +chains=FILE");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      words[chain] = 'x;
    end
    $readmemh(path, words);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(words[chain]) || words[chain] < 2) begin
        $fatal(1, "SCAN FAIL: chain %0d has no length in %s", chain, path);
      end
      length[chain] = int'(words[chain] >> 1);
      invert[chain] = words[chain][0];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      mismatches[chain] = 0;
      checked[chain] = 0;
    end

    // The bit driven at falling edge k leaves chain c at falling edge
    // k + length, after length rising edges.
    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = stream_bit(chain, cycle - length[chain]) ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 4) begin
              $display("chain %0d: cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       expected);
            end
          end
        end
        scan_in[chain] = stream_bit(chain, cycle);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong or unknown", chain, length[chain],
               checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains, longest %0d flops", CHAINS, longest);
    end
    $finish;
  end

endmodule
