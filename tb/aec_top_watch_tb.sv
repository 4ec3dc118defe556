// The main bench's runs with the clock gates of the output FIFO and of the slices' solver loaders watched.
`timescale 1ns / 1ps

package aec_gate_watch;

  // Gated clocks that rose since the last falling edge of core_clk
  bit [47:0] fifo_row_pulsed;
  bit [7:0]  load_pulsed;
  bit [7:0]  eps_word_pulsed;

endpackage

module aec_gate_probe (
  input logic GCLK
);

  // The gate is found from this instance's own path, which reads the same on the RTL hierarchy and on the
  // flattened RTL of the mutant runs, where the clock-gating cells keep their own scopes.
  function automatic int number_after(input string path, input string key);
    int value;
    for (int i = 0; i + key.len() < path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key) begin
        value = 0;
        for (int j = i + key.len(); j < path.len() && path[j] >= "0" && path[j] <= "9"; j++)
          value = 10 * value + int'(path[j]) - int'("0");
        return value;
      end
    return -1;
  endfunction

  function automatic bit contains(input string path, input string key);
    for (int i = 0; i + key.len() <= path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key)
        return 1'b1;
    return 1'b0;
  endfunction

  int fifo_row = -1;
  int load_slice = -1;
  int eps_word_slice = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    fifo_row = number_after(path, "u_merge.u_fifo.g_row[");
    if (contains(path, ".u_gate_load.u_icg"))
      load_slice = number_after(path, "u_slice");
    if (contains(path, ".u_load.u_gate_eps_word.u_icg"))
      eps_word_slice = number_after(path, "u_slice");
  end

  always @(posedge GCLK) begin
    if (fifo_row >= 0)
      aec_gate_watch::fifo_row_pulsed[fifo_row] = 1'b1;
    if (load_slice >= 0)
      aec_gate_watch::load_pulsed[load_slice] = 1'b1;
    if (eps_word_slice >= 0)
      aec_gate_watch::eps_word_pulsed[eps_word_slice] = 1'b1;
  end

endmodule

module aec_top_watch_tb;

  localparam int EPS_WORD_STEPS = 17;      // the clear at the start of a load, then one for each of 16 words
  localparam int RESET_MARGIN = 16;        // core edges after rst_n rises before the slices' gates are judged

  aec_tb bench ();

  bind ICGx1_ASAP7_75t_R aec_gate_probe u_gate_probe (.GCLK(GCLK));

  // RESET HISTORY
  bit reset_before = 1'b0;
  bit reset_held = 1'b0;                   // rst_n was low at this rising edge and at the one before
  int edges_since_reset = 0;
  int reset_edges_judged = 0;

  always @(posedge bench.core_clk) begin
    reset_held = !bench.rst_n && reset_before;
    reset_before = !bench.rst_n;
    edges_since_reset = bench.rst_n ? edges_since_reset + 1 : 0;
  end

  // OUTPUT FIFO IN RESET
  // The rows have no reset of their own. The core reset opens their gates instead, so every row is loaded
  // while reset is asserted and none keeps its power-up contents.
  always @(negedge bench.core_clk) begin
    if (reset_held)
      reset_edges_judged++;
    if (reset_held && !(&aec_gate_watch::fifo_row_pulsed))
      $error("output FIFO rows %012h were not loaded at a core_clk edge with reset asserted",
             ~aec_gate_watch::fifo_row_pulsed);
    aec_gate_watch::fifo_row_pulsed = '0;
  end

  // SOLVER LOADER WORD COUNTER
  // A load is the run of edges on which the slice's load gate pulses. The loader's eps word counter must
  // hold while the error SRAM serves a unit of higher priority, so that the waiting read is repeated at the
  // same address. Its clock pulses are then counted over each load. Loads that reset can reach are skipped,
  // because reset opens both gates.
  int loads_judged = 0;
  int eps_word_steps [8] = '{default: 0};
  bit in_load [8] = '{default: 1'b0};
  bit load_near_reset [8] = '{default: 1'b0};

  always @(negedge bench.core_clk) begin
    for (int slice = 0; slice < 8; slice++) begin
      if (aec_gate_watch::load_pulsed[slice]) begin
        in_load[slice] = 1'b1;
        if (aec_gate_watch::eps_word_pulsed[slice])
          eps_word_steps[slice]++;
        if (edges_since_reset < RESET_MARGIN)
          load_near_reset[slice] = 1'b1;
      end else if (in_load[slice]) begin
        if (!load_near_reset[slice])
          loads_judged++;
        if (!load_near_reset[slice] && eps_word_steps[slice] != EPS_WORD_STEPS)
          $error("slice %0d: the solver loader's eps word counter stepped %0d times in one load, not %0d",
                 slice, eps_word_steps[slice], EPS_WORD_STEPS);
        in_load[slice] = 1'b0;
        eps_word_steps[slice] = 0;
        load_near_reset[slice] = 1'b0;
      end
    end
    aec_gate_watch::load_pulsed = '0;
    aec_gate_watch::eps_word_pulsed = '0;
  end

  // A watch that found no gate to judge would pass on any design
  final begin
    if (reset_edges_judged == 0 || loads_judged == 0)
      $error("nothing judged: %0d reset edges, %0d loads", reset_edges_judged, loads_judged);
  end

endmodule
