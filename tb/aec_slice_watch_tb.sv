// The locked top-level testbench with checkers on the clock gates, history macro and solver of each slice.
`timescale 1ns / 1ps

package aec_slice_watch;

  typedef enum int {
    GATE_IN,
    GATE_FILTER,
    GATE_UPDATE,
    GATE_MBIST,
    GATE_TAP,
    GATE_DRAIN,
    HIST_ENABLE,
    POINTS
  } point_t;

  // Time of the latest core edge at which each point was active: a gated clock that ticked, or the
  // history macro enabled
  realtime last_active [8][POINTS];

  // Points are found from the watcher's own instance path, which reads the same on the RTL hierarchy
  // and on the flattened slice of the mutant runs, where only cell and macro instances keep a scope.
  function automatic int slice_of(input string path);
    for (int i = 0; i + 8 <= path.len(); i++)
      if (path.substr(i, i + 6) == "u_slice" && path[i + 7] >= "0" && path[i + 7] <= "7" && path[i + 8] == ".")
        return int'(path[i + 7]) - int'("0");
    return -1;
  endfunction

  function automatic bit ends_with(input string path, input string tail);
    return path.len() >= tail.len() && path.substr(path.len() - tail.len(), path.len() - 1) == tail;
  endfunction

endpackage

// GATE AND MACRO WATCHERS

module aec_gate_watch (
  input logic GCLK
);

  int    slice = -1;
  int    point = -1;
  string path;

  initial begin
    path = $sformatf("%m");
    slice = aec_slice_watch::slice_of(path);
    if (aec_slice_watch::ends_with(path, ".u_gate_in.u_icg.u_gate_watch"))
      point = aec_slice_watch::GATE_IN;
    else if (aec_slice_watch::ends_with(path, ".u_gate_filter.u_icg.u_gate_watch"))
      point = aec_slice_watch::GATE_FILTER;
    else if (aec_slice_watch::ends_with(path, ".u_gate_update.u_icg.u_gate_watch"))
      point = aec_slice_watch::GATE_UPDATE;
    else if (aec_slice_watch::ends_with(path, ".u_gate_mbist.u_icg.u_gate_watch"))
      point = aec_slice_watch::GATE_MBIST;
    else if (aec_slice_watch::ends_with(path, ".u_filter.u_gate_tap.u_icg.u_gate_watch"))
      point = aec_slice_watch::GATE_TAP;
    else if (aec_slice_watch::ends_with(path, ".u_filter.u_gate_drain.u_icg.u_gate_watch"))
      point = aec_slice_watch::GATE_DRAIN;
    if (slice < 0)
      point = -1;
  end

  always @(posedge GCLK)
    if (point >= 0)
      aec_slice_watch::last_active[slice][point] = $realtime;

endmodule

module aec_hist_watch (
  input logic clk,
  input logic ce_in
);

  int slice = -1;

  initial slice = aec_slice_watch::slice_of($sformatf("%m"));

  always @(posedge clk)
    if (slice >= 0 && ce_in === 1'b1)
      aec_slice_watch::last_active[slice][aec_slice_watch::HIST_ENABLE] = $realtime;

endmodule

bind ICGx1_ASAP7_75t_R aec_gate_watch u_gate_watch (.GCLK (GCLK));
bind fakeram_256x64 aec_hist_watch u_hist_watch (.clk (clk), .ce_in (ce_in));

// SOLVER WATCHER
// Bound in the solver module, which only the RTL hierarchy has, so this check runs on the RTL alone.

module aec_halted_watch (
  input logic       clk,
  input logic       rst_n,
  input logic       launch,
  input logic       compare_valid,
  input logic [1:0] compare_context,
  input logic       found,
  input logic       marked
);

  logic       reset_seen = 1'b0;
  logic [3:0] failed;                  // contexts that found no k' in this run
  int         revisits = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_seen <= 1'b1;
      failed <= '0;
    end else if (reset_seen) begin
      if (launch) begin
        failed <= '0;
      end else if (compare_valid) begin
        if (failed[compare_context] && marked !== 1'b1)
          $error("solver: context %0d failed a compare since launch, but came back without its halted mark",
                 compare_context);
        else if (!failed[compare_context] && marked !== 1'b0)
          $error("solver: context %0d came back with a halted mark, but has not failed a compare since launch",
                 compare_context);
        if (failed[compare_context])
          revisits++;
        if (!found)
          failed[compare_context] <= 1'b1;
      end
    end
  end

  final
    if (aec_slice_watch::slice_of($sformatf("%m")) == 0 && revisits == 0)
      $error("solver: no halted context came back to a compare in slice 0, so the halted mark went unchecked");

endmodule

bind aec_dcd_solver aec_halted_watch u_halted_watch (
  .clk             (clk),
  .rst_n           (rst_n),
  .launch          (launch),
  .compare_valid   (s3_valid),
  .compare_context (s3_context),
  .found           (found),
  .marked          (halted[2])
);

// BENCH

module aec_slice_watch_tb;

  import aec_slice_watch::*;

  localparam int SETTLE_CYCLES = 4;    // slice reset register and gate enables after a release
  localparam int DRAIN_CYCLES = 8;

  aec_tb bench ();

  realtime edge_time;

  always @(posedge bench.core_clk)
    edge_time = $realtime;

  int  settled [8];
  bit  in_phase [8];
  bit  tap_seen [8];
  int  drain_after_tap [8];
  int  phases_checked [8];
  int  enables_checked [8];

  // Each slice is judged half a cycle after the edge, once every watcher has recorded it
  always @(negedge bench.core_clk) begin
    for (int s = 0; s < 8; s++) begin
      bit active [POINTS];

      for (int p = 0; p < int'(POINTS); p++)
        active[p] = last_active[s][p] == edge_time;

      if (bench.dut.column_reset_n[s % 4] !== 1'b1 || settled[s] < SETTLE_CYCLES) begin
        settled[s] = (bench.dut.column_reset_n[s % 4] === 1'b1) ? settled[s] + 1 : 0;
        in_phase[s] = 1'b0;
        continue;
      end

      // HISTORY MACRO
      // The macro is enabled only for a unit that uses it: the input capture, the filter lane, the
      // update lane, or the BIST engine with the SRAM clear. None of these works with its clock stopped.
      if (active[HIST_ENABLE]) begin
        enables_checked[s]++;
        if (!(active[GATE_IN] || active[GATE_FILTER] || active[GATE_UPDATE] || active[GATE_MBIST]))
          $error("slice %0d: history macro enabled at %0.3f ns with the clocks of all its users stopped", s, edge_time);
      end

      // FILTER DRAIN
      // A filter phase runs while the lane's clock does. After its last tap step the drain counter
      // must be clocked for its eight cycles before the phase ends.
      if (active[GATE_FILTER]) begin
        if (!in_phase[s]) begin
          in_phase[s] = 1'b1;
          tap_seen[s] = 1'b0;
          drain_after_tap[s] = 0;
        end
        if (active[GATE_TAP]) begin
          tap_seen[s] = 1'b1;
          drain_after_tap[s] = 0;
        end else if (active[GATE_DRAIN]) begin
          drain_after_tap[s]++;
        end
      end else if (in_phase[s]) begin
        in_phase[s] = 1'b0;
        if (tap_seen[s]) begin
          phases_checked[s]++;
          if (drain_after_tap[s] < DRAIN_CYCLES)
            $error("slice %0d: filter phase ended at %0.3f ns with the drain clocked %0d cycles after the last tap step, fewer than %0d",
                   s, edge_time, drain_after_tap[s], DRAIN_CYCLES);
        end
      end
    end
  end

  // Slice 0 carries the configuration's checks, so a run that leaves them unexercised fails
  final begin
    if (enables_checked[0] == 0)
      $error("slice 0: the history macro was never enabled after reset, so its enable went unchecked");
    if (phases_checked[0] == 0)
      $error("slice 0: no filter phase with a tap step ended after reset, so the drain went unchecked");
  end

endmodule
