// ============================================================================
// scan_shift_tb.sv  Shift test through every scan chain
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  // CHAINS, LONGEST and LENGTHS (32 bits a chain) for the netlist under test
  `include "scan_shift_chains.svh"

  // ==========================================================================
  // Shift clock
  // ==========================================================================

  localparam real PERIOD_NS = 10.0;
  localparam int  CHECKED   = 256;
  localparam int  CYCLES    = LONGEST + CHECKED;
  localparam int  SEARCH    = 16;

  logic              shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2) shift_clk = ~shift_clk;

  // Every clock port on shift_clk, scan_en at 1, other inputs at 0
  `include "scan_shift_dut.svh"

  // ==========================================================================
  // Shift
  // ==========================================================================

  // scan_in changes on the falling edge and the first stage takes it on the
  // next rising edge, so the bit driven at falling edge n reaches scan_out
  // at falling edge n + L on a chain of L flops. Each stage passes QN to the
  // next SI, so the bit comes out inverted when L is odd.
  logic [CHAINS-1:0] driven   [0:CYCLES-1];
  logic [CHAINS-1:0] observed [0:CYCLES-1];
  integer            seed = 1;

  function automatic int length_of(input int chain);
    return LENGTHS[chain*32 +: 32];
  endfunction

  // Mismatches of one chain against a given delay and inversion, from a
  // falling edge on
  function automatic int mismatches(input int chain, input int delay, input int invert, input int first);
    int count;
    count = 0;
    for (int cycle = first; cycle < CYCLES; cycle++)
      if (observed[cycle][chain] !== (driven[cycle - delay][chain] ^ invert[0]))
        count++;
    return count;
  endfunction

  // ==========================================================================
  // Run and report
  // ==========================================================================

  int    failed;
  int    length;
  int    wrong;
  int    found;
  int    first;
  string polarity;

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clk);
      observed[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = $random(seed);
      driven[cycle] = scan_in;
    end

    $display("shifted %0d cycles of %0.1f ns on %0d chains", CYCLES, PERIOD_NS, CHAINS);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = length_of(chain);
      wrong  = mismatches(chain, length, length % 2, length);
      polarity = (length % 2) ? "inverted" : "not inverted";
      if (wrong == 0) begin
        $display("chain %0d: %0d flops, %0d bits out after %0d cycles %0s, pass", chain, length,
                 CYCLES - length, length, polarity);
      end else begin
        failed++;
        $display("chain %0d: %0d flops, %0d of %0d bits wrong, fail", chain, length, wrong, CYCLES - length);
        found = 0;
        first = length + SEARCH;
        for (int delay = (length > SEARCH ? length - SEARCH : 0); delay <= length + SEARCH; delay++)
          for (int invert = 0; invert < 2; invert++)
            if (!found && mismatches(chain, delay, invert, first) == 0) begin
              polarity = invert ? "inverted" : "not inverted";
              $display("  the chain behaves as %0d stages, %0s", delay, polarity);
              found = 1;
            end
        if (!found)
          $display("  no delay from %0d to %0d cycles matches", (length > SEARCH ? length - SEARCH : 0), length + SEARCH);
      end
    end

    if (failed == 0)
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
