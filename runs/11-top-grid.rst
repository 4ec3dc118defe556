Run 11: the top's power grid on its power layers
================================================

Release 1.0 left the top SIGNOFF OPEN on the static drop alone. The sign-off
drop check read 4.50% on VDD and 4.36% on VSS against the top's 1.6% (run 10).
M8 and M9 carry no signal at the top, yet each rail had 1.6 um straps at a
21.6 um (M8) and 25 um (M9) pitch, about 7% of each layer. This run sizes
the grid from where the drop builds up and builds the top on it.

Where the drop builds up
------------------------

The check loads each slice at one node on each of its M6 supply pins, all at
the slice's centre column (x = 283.764 um for slice 0), and ties those nodes
together. From there the current runs along the slice's M6 pins to the top's
M7 straps, up M7 to M8, along M8 to the M9 straps and along M9 to the bumps.
The check's current file of run 10 shows each step at u_slice0 (VDD, current
in A)::

    M6,274.8640,179.0970,M6,283.7640,179.0970,1.123e-03    pin, west of the centre node
    M6,283.7640,179.0970,M6,285.6640,179.0970,2.316e-03    pin, east of it
    M6,285.6640,179.0970,M7,285.6640,179.0970,1.530e-03    V6 into the nearest M7 strap
    M6,307.2640,179.0970,M7,307.2640,179.0970,5.322e-04    V6 two straps further east
    M7,285.6640,179.0970,M7,285.6640,181.3800,2.161e-03    M7 up to the M8 strap
    M7,285.6640,181.3800,M8,285.4300,181.3800,1.202e-03    V7 into M8
    M8,259.9870,182.3310,M8,259.9870,182.7870,3.513e-03    M8 at the bump column x = 259.36
    M9,259.8730,181.8750,M9,259.8730,182.3310,2.299e-03    M9 beside the bump

The pins still carry 0.5 mA five straps (25 um) from the centre node. With
M7 and M8 as sparse as they were, running along the slice's 0.288 um M6 pins
was as cheap as climbing to M8, so the current spread along them before it
left M6.

To split the 31.5 mV at u_slice0 by layer we reran the same solver on the run
10 top (``make ir-split``, ``scripts/ir_split.py``). Its base run reads
u_slice0 at 31.487 mV against the check's 31.511 mV. With the supplies and
loads fixed, every drop scales with all resistances together, so a layer's
share is its resistance times the drop's slope against it, which each
further run takes with one layer 1% more resistive:

================================ ========= ========= =========
share of the drop (mV)           VDD,      VDD,      VSS,
                                 u_slice0  u_slice1  u_slice7
================================ ========= ========= =========
slice M6 pins, centre to V6      15.0      9.4       13.3
V6 (M6 to M7)                    0.3       0.5       0.3
M7 straps up to M8               3.1       5.2       3.2
V7 (M7 to M8)                    0.3       0.3       0.3
M8 across to M9                  10.2      1.9       10.6
V8 (M8 to M9)                    0.3       0.3       0.3
M9 to the bumps                  2.2       2.3       2.5
M1 to M5 and their vias          0.2       0.0       0.1
sum of shares                    31.6      19.9      30.6
drop                             31.5      20.3      30.5
================================ ========= ========= =========

On VDD slices 0, 2, 4 and 6 read about 31 mV and slices 1, 3, 5 and 7
about 20 mV, and VSS is the other way round (u_slice7 30.5 mV against the
check's 30.55 mV).
The slices repeat every 324 um and the VDD bump columns every 50 um, so the
centre column of the even slices lies 24.4 um from the nearest VDD column and
that of the odd slices 1.6 um. The VSS columns lie 25 um east of the VDD
ones, which swaps the two. The far slices pay the difference in M8, which
carries their current sideways to the bump columns. Half of the drop
lies in the slice's own M6 pins, which the top cannot change, but the top
decides how far the current runs along them before it reaches an M7 strap
and how cheaply it climbs from there.

Grid trials
-----------

The sign-off drop check cannot judge a grid on the floorplan's database: its
power check extracts the routed nets first and stops with "extraction found
no routed net". The trials were therefore built on the routed top of run 10
with its grid torn out and built again from the trial's settings by
``flow/aec_top/grid_trial.tcl``, whose steps ``make grid-trial`` now runs in
order. The trials were run by hand, with ``-D slice=`` pointing the trial
configuration at run 10's slice and its whole sign-off report. M8 and M9 carry no
signal, so their trials are faithful. Where M7 changed, the new straps overlap
some of the old top's M7 signal wires, which the drop check does not see. The
bump feed points come from the trial's own DEF. Each trial was judged by the
sign-off drop check alone (``signoff/aec_top.grid.toml``, ``--only power,ir``
with its own ``--out``), or by ``make ir-split``'s base run, which matched the
check within 0.01 mV wherever both ran.

=== ================================================ ============= ============= ==============
try grid (width / pitch of each rail, um)            VDD           VSS           judged by
=== ================================================ ============= ============= ==============
10  M7 0.544/10.8, M8 1.6/21.6, M9 1.6/25            4.50%         4.36%         sign-off, run 10
A   M8 2.0/6.0, M9 2.0/6.4                            2.10%         \-            sign-off
B   A, and M7 straps between the core's over the     2.35%         \-            ir-split base
    slices, from the slices' own grid
C   A, M7 at 2.7                                      1.46%         1.42%         ir-split base
D   A, M7 at 2.16                                     1.17%         1.33%         sign-off
=== ================================================ ============= ============= ==============

* A. M8 and M9 take the widest straps and the closest spacing that the kit's
  deck allows for long straps: 2 um at most, and 1 um between edges longer
  than 1 um, so each layer is two thirds metal and each rail a third. On M9
  the VSS strap stays 3.2 um west of its VDD strap, which puts a strap of
  each rail under every bump column. u_slice6 fell from 30.9 to 14.7 mV.
  Its split then gave M6 7.5 mV, M8 4.8, M9 0.9, M7 0.7 and the vias
  1.0 mV. M8 was as wide as the rules allow, so the next try went after M6.
* B. Straps added in the slices' macro grid halve the M7 pitch over the
  slices only. The grid generator then cut the core's M7 straps over the slices into
  short pieces, and the drop rose to 16.4 mV. We dropped the idea.
* C. M7 at a 2.7 um pitch over the whole die, four pairs where there was
  one. The router used 7.7 mm of M7 in run 10, most of it over the west
  column and slice 0, so we kept the 2.0 um offset and let the router use the
  gaps. u_slice6 read 10.2 mV (1.46%), over the 1.44% that leaves 10% of
  margin. Its split gave M6 3.4 mV and M8 4.8 mV.
* D. M7 at 2.16 um, half of the layer. VDD read 8.22 mV (1.17%) and VSS
  9.31 mV (1.33%) in the sign-off check.

The trials on the run 10 database left out about 100 of the 220 M9 straps
of each rail: the old supply pins on M9 stayed in the database, and pdngen
skipped every new strap that crossed a pin of the other rail. Trial D had
1,075 VDD feed points where the built top has 1,575. ``grid_trial.tcl`` now
removes the old pins too, and trial D built again so (E) read 7.05 mV
(1.01%) on VDD and 8.27 mV (1.18%) on VSS in ``ir-split``'s base run. So
trials A to D read high, and none was judged on a grid that lacked less.

Part of VDD's figure comes from where the slice's centre column falls: at a
2.16 um pitch a VDD M7 strap lies 0.26 um from it, and the nearest VSS
straps lie 0.96 and 1.2 um away. VSS, which has no such strap, is the rail
that sets the margin.

The grid
--------

The top is built on grid D (``flow/aec_top/setup.tcl``). The die, the
slices, the pins, the bump plan and the slice's abstract are unchanged. A
bump's 16 um pad now lands on every strap of its rail that lies wholly under
it, two or three straps at a 6.4 um pitch, and ``scripts/bump_sources.py``
gives five feed points along each (1,575 a rail, against 725 and 700 on one
strap a pad before).

.. figure:: img/11-aec_top-grid.png

   The routed top over the middle of u_slice0 (x 240 to 330 um, y 150 to
   200 um): the top's M7 pairs every 2.16 um across the slice's M6 pins,
   with M8 and M9 hidden (``flow/common/picture.tcl`` with ``AREA`` set).

Results
-------

The top was built again from its floorplan on the new grid (every stage ran
again) and its whole sign-off was run in the working build.

The figures below come from that run (``build/signoff/aec_top``, 30 checks
passed, SIGNOFF PASS), from the flow's own reports and from ``make checks``,
against the release run of run 10. The clean release run of this commit is
recorded in ``11-release.rst``.

=================================== ============== ==============
figure                              run 10         run 11
=================================== ============== ==============
drop, sign-off check, VDD           4.50%          0.98% (6.88 mV)
drop, sign-off check, VSS           4.36%          1.18% (8.23 mV)
worst slice, VDD / VSS              u_slice0 /     u_slice6 /
                                    u_slice7       u_slice1
drop, spread slice current (check)  0.750% /       0.253% /
                                    0.911%         0.257%
setup slack, sign-off (ps)          +34.7          +18.6
hold slack, sign-off (ps)           +7.0           +8.1
core_clk arrival at the port        856.3          957.5
registers, mean, SS (ps)
slice clock pins, SS (ps)           632.1 to 643.5 705.8 to 713.0
clock skew, sign-off (ps)           186.2          217.3
routed cells                        36,587         35,591
hold buffers                        4,445 (7.01%)  4,672 (7.52%)
SLVT share                          8.68%          10.17%
wire length (um)                    473,378        466,421
M7 wire length (um)                 8,155          4,633
signal vias                         336,698        319,336
router violations                   0              0
global route overflow before        1,647          516
repair passes
detailed route, first pass and      5,046, 19      2,732, 0
worst later count
DRC, judged markers                 0              0
DRC, markers in rules not judged    340,045        2,334,385
of which V7.M8.AUX.2                83,483         1,829,052
of which V6.M7.AUX.2                63,324         315,082
power, BIST workload (mW)           334.2          334.1
=================================== ============== ==============

The drop check passes with 26% margin on VSS and 39% on VDD. VDD now peaks
at the even slices and VSS at the odd ones, each where its bump columns lie
24 um from the slices' centre column. The project's own check with each
slice's current spread over its vias reads a quarter of a percent on both
rails, and its worst node is now a clock buffer in the west column, not a
slice.

The new vias are the markers that the deck's stock rules give. V7.M8.AUX.2
wants each V7 as wide as the M8 strap across it, which no via array under a
2 um strap is, and V6.M7.AUX.2 the same for V6 under M7. The sign-off DRC
ran 258 rules on 682 of the die's 3,408 windows, as in run 10, and found no
judged marker. The router's M7 wire fell from 8.2 to 4.6 mm: signals moved
down to M6 where the straps took M7 tracks, and routing converged sooner.

Timing lost 16 ps of setup margin. M7 is one of the clock tree's two layers,
and with half of it taken the trunk reaches the slices' clock pins about
70 ps later at SS. The tree is balanced to those pins, so every clock
arrival moved by about 100 ps at SS and 50 ps at FF, and the 5% derate on the
longer common path costs setup. Hold margin did not shrink. The port budgets
count from the mean clock arrival, so the clocks check and the port budgets
still pass. The integration notes give the new arrivals.

Drop budget
-----------

The specification's limit is 3% at 1.25 times the nominal current. The
slice's own drop at sign-off is 0.49% (run 10), and we count it on both rails
since it is the slice's worst rail.

=================== ========= ========= ========= =========
figure              VDD, 10   VSS, 10   VDD, 11   VSS, 11
=================== ========= ========= ========= =========
slice (sign-off)    0.49%     0.49%     0.49%     0.49%
top (sign-off)      4.50%     4.36%     0.98%     1.18%
sum at nominal      4.99%     4.85%     1.47%     1.67%
sum at 1.25 times   6.24%     6.06%     1.84%     2.09%
=================== ========= ========= ========= =========

What was not checked
--------------------

* The sign-off DRC reads 682 of the 3,408 windows, as in run 10, so the new
  vias in the other windows were not run through the deck.
* The trials B and C were judged by the project's solver run only, and
  trial A on VDD only. The solver matched the sign-off check within 0.01 mV
  on the run 10 top and on trials A and D.
* The split by layer was run on both rails of the run 10 top. VSS used the
  feed points of run 10 (``signoff/aec_top.power.toml`` at ``df361e3``); a
  first VSS run with the new feed points on the old DEF stopped, as it should,
  on unconnected sources.
* ``make checks`` ran on the working build: flat timing in every mode, scan
  shift, BIST on the routed netlists, the four-state reset run, the shift
  power and drop, the bump feed points, the spread-current drop, the chain
  file and the pin order passed. Its first pass was started while the top's
  sign-off was still running and stopped at the shift power check, which
  needs the finished sign-off report. The checks from there on were run again
  after the sign-off and passed.
