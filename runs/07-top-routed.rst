Run 07: the top routed to GDS on the routed slice
=================================================

The top was placed on the routed slice's abstract and timing views (run 03
build), given the planned clock structure, routed, and streamed with the
slice's GDS merged. Figures are the layout flow's final report, with
parasitics extracted, at SS and FF, and the sign-off command's timing checks
(``--only slack,electrical,clocks``) on the same layout.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 1448.28 x 241.38 um (6:1)
   * - cells
     - 34,587 (hold buffers 4,216, 356 um2, 6.75% of cell area)
   * - setup WNS at SS, func and shift (ps)
     - +92.8, +109.1
   * - hold WNS at FF, func and shift (ps)
     - +7.7, +7.7
   * - SLVT share
     - 10.1%
   * - router DRC markers
     - 0
   * - scan segments
     - 1,676 to 1,679 flops

Clock structure at SS, from the flow's clock report::

    slice clock pins  613.6 to 625.2 ps, spread 11.6 ps
    slice registers   907.1 ps (pin and the model's own tree)
    spine stages      907.9 ps
    west column       726.0 ps
    port registers    754.6 ps, mean of all core_clk registers 754.4 ps

The trunk along the spine taps once per column and feeds both facing slices;
the eight clock pins lie within 11.6 ps, against 20 ps in the plan. The spine
stages hang on a branch delayed to the slices' register arrival (907.9 against
907.1 ps), which is the fix of review finding R6: hold buffers take 6.75% of
the top's cell area, under the 10% limit. The stream port registers sit on the
early branch of the west column.

The sign-off command reads the layout differently from the flow's report and
fails three items::

    FAIL  hold/func/FF  -0.060953 ns, u_core_regs.ctl_delta[6] to
          u_spine_east0.data[50]; 58 of 14130 endpoints miss, by 1.191 ns in all
          (the same in shift, capture and bist)
    FAIL  clocks slew/func/TT  65.919 ps (at most 60),
          u_decorrelator.c_real_cos_low[11]/CLK; 117 of 6744 pins over
    FAIL  electrical port_buffers  trst_n meets logic with no buffer
    setup_slack_ns 0.010216, clock_skew_ns 0.344, port_skew_ns 0.073

The hold misses are the west column's registers launching on the early branch
into the first spine stage on the delayed branch: the flow's repair saw 7.7 ps
of slack there at FF, the sign-off command -61 ps, so the two disagree on the
branch delay at the fast corner. The next step is a scripted ECO on the routed
database (hold buffers on those 58 endpoints, a tighter slew target on the
decorrelator's leaf nets, a buffer on trst_n), then the same checks again.

Not run on this layout: the whole sign-off, IR drop with the bump sources,
flat timing across the hierarchy, and the netlist simulations.

.. image:: img/07-aec_top-routed.png
   :width: 100%

Second build of run 07
----------------------

The spine was raised from 14.04 to 21.06 um, where it overflowed leaving
column 0 (about 560 nets against 655 tracks), and the top's wires are now
extracted as the sign-off command extracts them. The west column, stream port
registers included, keeps its own branch near the mean arrival of the top's
registers, because the port budgets count from that mean; only the spine
stages are delayed to the slices' registers. The sign-off command's slack,
electrical and clocks checks then pass every item::

    setup_slack_ns 0.03064, hold_slack_ns 0.006211, clock_latency_ns 0.921,
    clock_skew_ns 0.204, port_skew_ns 0.096, clock_slew_ps 38.7

Final layout: 37,571 cells, hold buffers 5,151 (434 um2, 8.02% of cell area),
SLVT 8.0%, slice clock pins within 6.6 ps at SS.
