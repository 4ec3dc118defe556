Runs
====

One row per run that decided something. Slack is at the SS corner with the
specification's 5% derates and 40 ps setup uncertainty; before the clock tree
the clocks are ideal and wires are estimated from placement. Area is standard
cell area without macros, taps and fill. A dash means the stage did not
produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 01
     - aec_slice
     - synthesis, LANES 1, 2, 4
     - -196, -160, -257
     - -21,024, -12,879, -37,859
     - \-
     - \-
     - \-
     - 16,185, 17,159, 19,532
     - ``01-first-synthesis.rst``
   * - 01
     - aec_top
     - synthesis
     - -328
     - -21,471
     - \-
     - \-
     - \-
     - 3,011
     - ``01-first-synthesis.rst``
   * - 02
     - aec_slice
     - global and detailed placement (LANES 2 netlist)
     - +37.5
     - 0
     - \-
     - 0
     - \-
     - 7,944
     - ``02-first-placement.rst``
   * - 02
     - aec_top
     - global and detailed placement
     - -71.4
     - -935.3
     - \-
     - 0
     - \-
     - 3,990
     - ``02-first-placement.rst``
   * - 03
     - aec_slice
     - detailed route, GDS, views
     - +22.7
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 7,079
     - ``03-slice-routed.rst``
   * - 04
     - aec_top
     - global and detailed placement (reset staged)
     - +54.5
     - 0
     - \-
     - \-
     - \-
     - \-
     - ``04-top-reset-staging.rst``
   * - 05
     - aec_slice
     - whole sign-off of the run 03 layout
     - +30.5
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 7,079
     - ``05-slice-whole-signoff.rst``
   * - 06
     - aec_slice
     - rebuilt to GDS after the ADAPT = 0 fix
     - +33.4
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 7,077
     - ``06-slice-adapt-fix.rst``
   * - 07
     - aec_top
     - detailed route, GDS (layout report)
     - +92.8
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 5,273
     - ``07-top-routed.rst``
   * - 08
     - aec_slice
     - rebuilt at 53%, detailed route, GDS, views
     - +26.6
     - 0
     - +5.3 (FF)
     - 0
     - 0
     - 7,059
     - ``08-rebuild-scan-boundary.rst``
   * - 08
     - aec_top
     - detailed route, GDS, flat timing (builds a to d)
     - -0.0
     - 0
     - +7.2 (FF)
     - 0
     - 0
     - 5,368
     - ``08-rebuild-scan-boundary.rst``
   * - 09
     - aec_slice
     - whole sign-off, every mode: SIGNOFF PASS
     - +34.4
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 7,059
     - ``09-whole-signoff.rst``
   * - 09
     - aec_top
     - whole sign-off, every mode: SIGNOFF OPEN (ir, a fault of the check)
     - +22.9
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - 5,446
     - ``09-whole-signoff.rst``
   * - 10
     - aec_top
     - M8 straps at 21.6 um, rebuilt to GDS (sign-off power, ir, grid, routing, slack)
     - +36.3
     - 0
     - +6.4 (FF)
     - 0
     - \-
     - 5,476
     - ``10-top-grid.rst``
   * - 10
     - aec_slice
     - clean checkout to GDS, whole sign-off: SIGNOFF PASS; release run
     - +34.4
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 7,059
     - ``10-release.rst``
   * - 10
     - aec_top
     - clean checkout to GDS, whole sign-off: SIGNOFF OPEN (ir, a fault of the check); release run
     - +34.7
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - 5,452
     - ``10-release.rst``
   * - 11
     - aec_top
     - grid trials on the run 10 top (sign-off power, ir); rebuilt to GDS on grid D, whole sign-off: SIGNOFF PASS
     - +18.6
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - 5,355
     - ``11-top-grid.rst``
   * - 11
     - aec_slice
     - clean checkout to GDS, whole sign-off: SIGNOFF PASS; release run
     - +34.4
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 7,059
     - ``11-release.rst``
   * - 11
     - aec_top
     - clean checkout to GDS, whole sign-off: SIGNOFF PASS; release run
     - +18.6
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - 5,355
     - ``11-release.rst``
   * - 12
     - aec_slice
     - held banks behind clock gates; working build to GDS, whole sign-off: all checks pass but record (figures moved, as expected before the record)
     - +43.4
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 6,673
     - ``12-bank-gates.rst``
   * - 12
     - aec_top
     - on the gated slice: six layouts (trunk repeater pitch, west lead on global routes, slice pins spread, repair buffers into the spine fences), sign-off of the layout checks without drc, mutants and gate-level runs
     - +24.1
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 5,550
     - ``12-bank-gates.rst``
   * - 12
     - aec_slice
     - clean checkout to GDS, whole sign-off: SIGNOFF PASS (lock included); release run
     - +43.4
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 6,673
     - ``12-release.rst``
   * - 12
     - aec_top
     - clean checkout to GDS, whole sign-off: SIGNOFF PASS (lock included); release run
     - +24.1
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 5,550
     - ``12-release.rst``
   * - 13
     - aec_top_eco
     - ECO trial on the working build, before the delay cell: whole sign-off, failed on frozen (a fill exception), levels (no slice run in that build) and record (no recording run) only
     - +24.2
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 5,551
     - ``13-eco.rst``
   * - 13
     - aec_slice
     - clean checkout to GDS, whole sign-off: SIGNOFF PASS (lock included); release run
     - +43.4
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 6,673
     - ``13-eco.rst``
   * - 13
     - aec_top
     - release 1.2's top rebuilt from a clean checkout (DEF identical to run 12's), whole sign-off: SIGNOFF PASS (lock included); release run killed out of memory
     - +24.1
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 5,550
     - ``13-eco.rst``
   * - 13
     - aec_top_eco
     - ECO on that top: 13 cells added, 1 removed, 27 nets rerouted; whole sign-off: SIGNOFF PASS (lock included); release run
     - +24.2
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 5,552
     - ``13-eco.rst``
   * - 14
     - aec_top
     - release run of run 13's build, alone: SIGNOFF PASS (30 checks, lock included)
     - +24.1
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 5,550
     - ``14-release13-open.rst``
   * - 14
     - aec_top_eco
     - sustained-workload power (332.63 mW), bad inputs of every project check, stuck-at runs of the ECO's flops (8 of 8 detected); no layout
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``14-release13-open.rst``
   * - 15
     - aec_slice
     - make signoff again from a clean checkout (exit 0): whole sign-off SIGNOFF PASS, DEF identical to run 13's
     - +43.4
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 6,673
     - ``15-clean-signoff.rst``
   * - 15
     - aec_top
     - the same run: release 1.2's top, whole sign-off SIGNOFF PASS, DEF identical to run 13's
     - +24.1
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 5,550
     - ``15-clean-signoff.rst``
   * - 15
     - aec_top_eco
     - the same run: ECO top, whole sign-off SIGNOFF PASS, DEF identical to run 13's; make checks and make checks-eco pass; make handoff, tree clean
     - +24.2
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 5,552
     - ``15-clean-signoff.rst``
   * - 16
     - aec_top, aec_slice
     - interface and specification figures: keep decision 2 to 8 cycles after word 0, STATUS event times, slice period 4,636 at LANES = 4 (unit test), R1 echo removal 20.9 dB (model); no layout
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``16-interface-figures.rst``
