Run 10: the top's M8 straps, and the drop margin at the top
============================================================

The project's drop check at the top (slice current spread over each slice's
M6 to M7 vias) read 1.576% on VDD and 1.240% on VSS in run 09, against the
top's 1.6%. We wanted at least 10% of margin, so 1.44% or less on both
rails. The check now also writes each rail's worst nodes, their distance to
the nearest feed point and a map of the worst drop in 50 x 25 um tiles
(``build/checks/ir_top/NET.map.txt``).

Cause
-----

On the run 09 top the VDD map had two levels. The upper row of slices read
10 to 11 mV in its two northern tiles and 6 to 7.5 mV below them, the lower
row about 6 mV throughout::

    worst nodes of VDD (mV, x um, y um, nearest feed point um)
      11.02    382.86   227.70    23.5  aec_ir_load_96
      10.98    393.66   227.70    15.7  aec_ir_load_77
      10.94    836.46   227.70    22.9  aec_ir_load_1540

      225  0.3  0.8  9.3 10.4 10.5  9.8 10.7 11.0 10.8 10.6 10.8 10.3 ...
      200  0.2  0.8  8.8 10.1 10.1  9.5 10.4 10.6 10.4 10.2 10.4  9.8 ...
      175  0.2  0.6  5.8  7.1  7.2  6.8  7.4  7.6  7.5  7.1  7.5  6.9 ...

The worst nodes lie on the upper slices' northern M6 pins, 5 to 25 um from a
bump, so the distance to the bumps is not the cause. The M8 straps had a
25 um pitch from an offset that put VSS at 6.16 um and VDD at 9.36 um. The
die's 236 um then held ten VSS straps (the last at 231.16 um) but only nine
VDD straps, the last at 209.36 um. The VDD M7 straps run on to 227.84 um, so
their last 18.5 um fed the top four M6 pins of every upper slice from one end
only, through M7 of 0.74 ohm per um. The west column draws little and read
under 2.5 mV. VSS peaked on the lower east corner, 27 um from the last VSS
bump column, which is where it still peaks.

Fix
---

The M8 pitch is now 21.6 um with the same width (1.6 um) and offset, which
gives 11 straps of each rail. The last VDD strap lies at 225.36 um, 2.5 um
below the end of the M7 straps, and the last VSS strap at 222.16 um. M8
carries no signals, and the new M7 to M8 vias land only on the existing M7
straps, so no M7 track was taken. The die, the M7 and M9 straps and the bump
plan are unchanged, and the feed points still match the DEF.

Before the rebuild we tried the grid on the floorplan's database with the
same check, with the top's own cells left out. On the run 09 grid that read
1.574% for VDD against the check's 1.576%. A pitch of 21.6 um read 0.756%
(VDD) and 0.919% (VSS). At 21.6 um with 2.0 um straps, the widest that the
kit allows on M8, VDD read 0.780% and VSS 0.785%, so we kept the narrower
strap.

The top was then built again from the floorplan. Every stage ran again, so
placement, the clock tree and routing are new, and the figures below
compare two builds rather than one change.

Results
-------

The figures come from ``make check-ir-top``, from the sign-off command
(``--only power,ir,grid,routing,slack,antenna``) and from the layout flow's
final report.

.. list-table::
   :header-rows: 1

   * - figure
     - run 09
     - run 10
   * - drop, spread slice current, VDD
     - 1.576% (11.0 mV) at (382.86, 227.70)
     - 0.756% (5.3 mV) at (382.86, 13.68)
   * - drop, spread slice current, VSS
     - 1.240% (8.7 mV) at (1408.16, 14.07)
     - 0.919% (6.4 mV) at (1408.16, 14.07)
   * - M8 straps of each rail
     - 9 VDD, 10 VSS
     - 11, 11
   * - setup slack, sign-off (ns)
     - 0.0229
     - 0.0363
   * - hold slack, sign-off (ns)
     - 0.0070
     - 0.0064
   * - setup WNS at SS, func (flow, ps)
     - +51.9
     - +94.2
   * - hold WNS at FF, func and shift (flow, ps)
     - +7.0, +7.0
     - +5.3, +6.4
   * - hold buffers
     - 4,180 (6.63%)
     - 4,389 (6.71%)
   * - wire length (um)
     - 471,629
     - 470,784
   * - M7 wire length (um)
     - 7,726
     - 7,709
   * - router violations
     - 0
     - 0

The sign-off grid (7 of 7), routing (6 of 6) and slack (84 of 84) checks
pass on the new top, and antenna has no rules in this kit.

After the change VDD peaks in the lower row's southern tiles (5.0 to
5.3 mV) and VSS in the two eastern columns of tiles (5.5 to 6.4 mV). The
upper row's northern edge is gone from the VDD map. We did not look further
into either peak.

Drop budget
-----------

The specification's limit is 3% at 1.25 times the nominal current. The
slice's own drop at sign-off is 0.49% (run 09), and the two levels add. We
count 0.49% on both rails because the slice's figure is its worst rail.

=================== ========= ========= ========= =========
figure              VDD, 09   VSS, 09   VDD, 10   VSS, 10
=================== ========= ========= ========= =========
slice (sign-off)    0.49%     0.49%     0.49%     0.49%
top (spread)        1.576%    1.240%    0.756%    0.919%
sum at nominal      2.07%     1.73%     1.25%     1.41%
sum at 1.25 times   2.58%     2.16%     1.56%     1.76%
=================== ========= ========= ========= =========

The sign-off drop check
-----------------------

The sign-off check does not put a slice's 59 mA on one node. In its current
file of run 09 the slice's current enters at one node on each of the
slice's 19 VDD pins on M6, all at the slice's centre x (283.764 um for
slice 0). The two M6 branches into each such node carry 1.5 to 5.5 mA
together, and the 19 nodes of slice 0 take 59.3 mA, which is the slice's
41.52 mW at 0.7 V. Two of those nodes in ``VDD.current.csv``::

    M6,274.8640,130.4970,M6,283.7640,130.4970,1.562e-03
    M6,283.7640,130.4970,M6,285.6640,130.4970,3.982e-03
    M6,274.8640,179.0970,M6,283.7640,179.0970,1.195e-03
    M6,283.7640,179.0970,M6,285.6640,179.0970,2.046e-03

The voltage file then gives the slice one voltage, at the centre node of its
middle pin::

    u_slice0,VDD,M1,283.7640,179.0970,0.662141

That is the 37.9 mV (5.41%) of run 09. The current reaches the pins through
all 551 M6 to M7 vias of the slice (at most 3.1 mA on one), but it is drawn
along each pin to one column, which a slice with its cells spread over its
area does not do.

No valid sign-off drop figure exists for the new grid. The slice had no
whole sign-off run in this build folder, and the top's power check counted
the slices at 0 mW and passed with a note only::

    PASS  power        5 of 5 items passed
            note: the power of aec_slice is only what Liberty and power.macro_mw
            state, if anything, so power and IR drop are estimates
    PASS  ir           2 of 2 items passed
    figures: power_mw=4.7574

The drop check then read 0.295% (VDD) and 0.342% (VSS) on the top's own
4.76 mW, against 337.0 mW in run 09. A slice run of the power check alone
(41.52 mW, ``--only power``) did not change that. The pass says nothing
about the grid, so the pending row stays.

What was not checked
--------------------

* The sign-off DRC had checked 335 of its 682 windows when this record was
  written, and its verdict is still to be read. Its markers so far fall in
  the same rules as in the same windows of the previous top's DRC, which
  passed. V7.M8.AUX.2, a rule whose markers are not judged, has 53,764
  markers there against 39,444, from the added M7 to M8 vias.
* LVS, equivalence, the gate-level benches, flat timing and the other
  project checks were not run on the new top.
* The slice's drop was not run again. Its 0.49% is run 09's.

The clean run that followed (``10-release.rst``) built the top from an empty
folder on this grid and ran every check of the sign-off command on it: DRC,
LVS, equivalence, the gate-level benches and the grid passed, and the drop
check read 4.50% (VDD) and 4.36% (VSS) with each slice loaded as above.
