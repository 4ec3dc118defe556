// Drives a pseudo-random pattern into every scan chain and checks that it leaves after exactly the chain's length.
module scan_shift_checker #(
  parameter int CHAINS = 4,
  parameter int PATTERN_BITS = 256
) (
  input  logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // CHAINS FROM THE NETLIST
  int chain_count = -1;
  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;

  initial begin
    if (!$value$plusargs("chains=%d", chain_count))
      $fatal(1, "scan_shift: no +chains given");
    if (chain_count != CHAINS)
      $fatal(1, "scan_shift: %0d chains traced in the netlist, %0d expected", chain_count, CHAINS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "scan_shift: no length for chain %0d", chain);
      if (!$value$plusargs($sformatf("invert_%0d=%%d", chain), invert[chain]))
        $fatal(1, "scan_shift: no inversion for chain %0d", chain);
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // ORDER PROBES
  // The chain file's flops, each with its chain, its place counted in flops
  // from scan_in, and whether it holds the complement of the bit shifted in.
  // The probes are generated for each run and absent when the benches are
  // only linted.
`ifdef SCAN_ORDER
  `include "scan_order.svh"
  logic [31:0] order_entry [ORDER_PROBES];

  initial begin
    string order_file;
    if (!$value$plusargs("order_file=%s", order_file))
      $fatal(1, "scan_shift: no +order_file given");
    $readmemh(order_file, order_entry);
  end
`endif
  localparam int ORDER_SAMPLES = 16;
  int order_compared = 0;
  int order_wrong = 0;

  // PATTERN
  // One 32-bit LFSR a chain, from a different seed each, so that a chain
  // shorter or longer by any count fails within a few bits. The LFSR runs to
  // the end, so that every flop holds a random bit when the order is sampled.
  logic [31:0] lfsr [CHAINS];
  bit sent [CHAINS][$];
  int cycle = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 32'h1ACE_B00C ^ (32'h9E37_79B9 * (chain + 1));
    scan_in = '0;
  end

  // COMPARISON
  // Outputs are read and inputs changed just after the falling edge. The
  // lockup latch at each chain end is open then, so its output is what a
  // tester strobes before the next rising edge.
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first_bad [CHAINS];

  initial begin
    foreach (first_bad[chain]) begin
      first_bad[chain] = -1;
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
    end
    wait (chain_count == CHAINS);
    repeat (longest + PATTERN_BITS) begin
      @(negedge clock);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle - length[chain];
        if (index >= 0 && index < PATTERN_BITS) begin
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
            if (first_bad[chain] < 0)
              first_bad[chain] = index;
          end else if (scan_out[chain] !== (sent[chain][index] ^ invert[chain])) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0)
              first_bad[chain] = index;
          end
        end
        sent[chain].push_back(lfsr[chain][0]);
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
      end

      // Flop k of a chain now holds the bit sent k cycles ago, and its QN
      // the complement of that
`ifdef SCAN_ORDER
      if (cycle >= longest + PATTERN_BITS - ORDER_SAMPLES) begin
        for (int probe = 0; probe < ORDER_PROBES; probe++) begin
          int chain;
          int place;
          logic expected;
          chain = order_entry[probe][27:24];
          place = order_entry[probe][15:0];
          expected = ~(sent[chain][cycle - place] ^ order_entry[probe][20]);
          order_compared++;
          if (order_state[probe] !== expected) begin
            if (order_wrong < 5)
              $display("order: chain %0d flop %0d (probe %0d) gives %b, %b expected at cycle %0d", chain, place,
                       probe, order_state[probe], expected, cycle);
            order_wrong++;
          end
        end
      end
`endif
      cycle++;
    end

    // VERDICT
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d: length %0d, %0s, %0d bits compared, %0d wrong, %0d unknown", chain, length[chain],
                 invert[chain] ? "inverting" : "not inverting", compared[chain], mismatches[chain], unknown[chain]);
        if (compared[chain] != PATTERN_BITS || mismatches[chain] != 0 || unknown[chain] != 0) begin
          failed++;
          $error("chain %0d: the pattern did not leave after %0d cycles (first bad bit %0d)", chain, length[chain],
                 first_bad[chain]);
        end
      end
      $display("order: %0d flop states compared over %0d cycles, %0d wrong", order_compared, ORDER_SAMPLES,
               order_wrong);
      if (order_compared == 0 || order_wrong != 0) begin
        failed++;
        $error("the flops do not hold the pattern in the order of the chain file");
      end
      if (failed == 0)
        $display("SCAN SHIFT PASS");
      else
        $display("SCAN SHIFT FAIL");
      $finish;
    end
  end

endmodule
