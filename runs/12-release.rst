Run 12: release 1.2 from a clean checkout
=========================================

Commit ``32f25b1`` was cloned into an empty folder beside the project's
checkout, with an empty ``build/``, and taken through ``make signoff
SIGNOFF_JOBS=14`` (both levels to GDS, the whole sign-off of each level in
every mode with ``--record``, then ``make checks``). The figures that the
sign-off recorded in ``runs/signoff.csv`` were committed in the clone
(``f67ce80``), and ``make handoff HANDOFF_RUN=12`` and a release run of the
sign-off command at each level (``signoff run ... --release -j 14``)
followed on that clean tree. Every figure below is from that clone unless
another run is named. The measurements before the change, the change itself
and the layout work that came before the clone are in ``12-bank-gates.rst``.

The clone's synthesized slice and its routed DEFs at both levels have the
same SHA-256 as the working build's of ``12-bank-gates.rst``.

What changed since run 11
-------------------------

* The slice's held register banks of 4 bits or more sit behind their own
  clock gates (131 new gates, 138 a slice). Every bench run gives the same
  log as release 1.1's, and ``make equiv-release-slice`` proves the
  synthesized slice against release 1.1's slice RTL.
* The slice's outline shrank at 3:1 and 53% to 311.04 x 103.68 um, and the
  top's die to 1396.44 x 232.74 um.
* The top's trunk repeaters stand at most 200 um apart, the west column's
  lead is set again on global routes, repair buffers next to a spine fence
  join it, and the slice's pins are spread over their stretch of the edge.
* New project checks: ``check-gates``, ``check-gate-reset``,
  ``held-registers``, ``equiv-release-slice``, and a watch bench at each
  level for the mutant survivors. ``make power-workload`` gives both levels'
  power on the sustained workload.

Time
----

======================================= ======== =========
step                                    start    minutes
======================================= ======== =========
slice synthesis and layout to GDS       17:31    2.2
slice whole sign-off                    17:34    17.4
slice views, top layout to GDS          17:51    6.5
top whole sign-off                      17:58    34.9
project checks                          18:33    10.1
record commit, ``make handoff``         18:43    1.0
slice release run                       18:44    18.3
top release run                         19:02    36.2
======================================= ======== =========

``make signoff`` took 71 minutes against 90 in run 11. The top's sign-off
took 35 minutes against 50 (we did not look into where the time went),
while each level's mutant check took longer with the slower
testbench (slice 17 minutes, top 29 minutes in the release runs). CI (``.ci/run``, a fresh
clone of ``32f25b1``, HOME unset) ran beside the release and passed 10 of 10
steps.

Sign-off
--------

::

    SIGNOFF PASS aec_slice: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
    SIGNOFF PASS aec_top: 29 passed; not applicable: frozen, antenna,
        rebuilt, faults, record
    (release runs)
    SIGNOFF PASS aec_slice: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults
    SIGNOFF PASS aec_top: 30 passed; not applicable: frozen, antenna,
        rebuilt, faults

The clone lay beside the project's checkout this time, so ``lock`` ran and
passed at both levels (3 of 3 items), and ``record`` compared the release
runs with the committed record (16 and 17 of 17 items).

Lines of the reports::

    slice PASS  slack     setup/func/SS 0.043443 ns, u_update.g_re[0][0] to
                          u_update.lower_rr[0][26]; hold/func/FF 0.008561 ns
    slice PASS  clocks    port_skew/func/SS/core_clk 0.029394 ns (at most
                          0.0625); 0 of 134 port registers over
    slice PASS  ir        drop/VDD 0.34986 %, drop/VSS 0.40014 % (at most 0.8)
    slice PASS  power     total 40.24 mW on the run test=bist, corner TT
    slice PASS  mutants   all 86.667 %, 26 of 30 caught (1 set aside);
                          control 100 %, 20 of 20
    top   PASS  slack     setup/func/SS 0.024065 ns, ref_in_valid to
                          u_router.hold_target[3]; hold/func/FF 0.007366 ns
    top   PASS  clocks    port_skew/func/SS/core_clk 0.046447 ns (at most
                          0.0625), mean 0.9654; 0 of 466 port registers over
    top   PASS  ir        drop/VDD 1.1367 % (at most 1.6), 7.96 mV at u_slice7
                          drop/VSS 0.94914 % (at most 1.6), 6.64 mV at u_slice5
    top   PASS  power     total 326.6 mW on the run test=bist, corner TT
    top   PASS  mutants   all 86.667 %, 26 of 30 caught (1 proved
                          equivalent); control 95 %, 19 of 20
    top   PASS  drc       ran 258 rules; 2257788 markers in rules that stock
                          blocks break too, not judged

The mutant figures are the release runs', by the main bench alone. The whole
runs, which count the watch benches, gave 28 of 30 at both levels.

Project checks
--------------

================== ===== ========================================================== ======
check              level figure                                                     result
================== ===== ========================================================== ======
SLVT share         slice 5.78% of 41,138 cells                                      pass
SLVT share         top   7.77% of 38,843 cells                                      pass
hold buffers       slice 2,779 cells, 230.1 um2, 3.45%                              pass
hold buffers       top   5,243 cells, 445.4 um2, 8.03%                              pass
clocks, SS         slice insertion 302.2 to 385.7 ps, skew 83.5 ps                  pass
clocks, FF         slice insertion 159.7 to 210.1 ps, skew 50.4 ps                  pass
clocks, SS         top   slice clock pins 752.9 to 758.9 ps, spread 5.9 ps          pass
clock gates        slice 138 gates, enable setup +439.5 ps (SS), hold +50.0 ps      pass
                         (FF), every mode; every test enable on scan_en
gate reset         slice 457 reset-driven flops, 24 gates forced open by reset      pass
flat timing        both  worst setup +22.6 ps (SS), worst hold +7.4 ps (FF), every  pass
                         mode
scan shift         top   4 chains of 18,469 to 18,479, 11 lockup latches each       pass
memory BIST        top   547 tck cycles, 154 bits compared, 0 wrong                 pass
four-state reset   slice 0 unknown in 600 cycles                                    pass
shift power        slice drop at shift 0.267% (VDD), 0.256% (VSS), limit 0.8%       pass
shift power        top   BIST 326.6 mW against shift 141.5 mW in all                pass
top drop, spread   top   VDD 0.275%, VSS 0.356% (limit 1.6%)                        pass
feed points        top   217 M9 straps a rail, 1,525 VDD and 1,575 VSS points       pass
chain file, pins   both  doc/scan_chains.txt, doc/pin_order.csv match               pass
================== ===== ========================================================== ======

``make -k checks-bad`` ran afterwards on the clone's build, and every bad
input failed as expected (exit 0): the 20 targets of the list, the new
``check-gates-bad``, ``check-gate-reset-bad`` and ``held-registers-bad``
(three bad inputs) among them. ``equiv-release-slice-bad``, which is not in
that list, failed as expected on run 12's synthesized slice during the work.

Before and after
----------------

============================== =================== ===================
figure                         run 11              run 12
============================== =================== ===================
slice cells, synthesized       40,805              35,643
slice cells, routed            45,634              41,138
slice standard-cell area       7,059.1 um2         6,673.1 um2
slice outline                  315.90 x 105.30 um  311.04 x 103.68 um
slice utilization              52.7%               53.1%
slice clock gates              7                   138
top cells, routed              35,591              38,843
die                            1415.88 x 235.98 um 1396.44 x 232.74 um
slice power, BIST              41.16 mW            40.24 mW
  of it logic (clock)          3.10 (1.03) mW      2.19 (0.84) mW
slice power, workload          42.25 mW            40.99 mW
  of it logic (clock)          4.15 (1.26) mW      2.90 (1.00) mW
top power, BIST / workload     334.1 / 342.8 mW    326.6 / 332.6 mW
setup at SS, slice / top       +34.4 / +18.6 ps    +43.4 / +24.1 ps
hold at FF, slice / top        +5.9 / +8.1 ps      +8.6 / +7.4 ps
flat timing, setup / hold      +18.6 / +5.3 ps     +22.6 / +7.4 ps
top port skew, core_clk, SS    59.8 ps             46.4 ps
slice register skew, SS        20.0 ps             83.5 ps
drop, slice (VDD / VSS)        0.49%, worse rail   0.35% / 0.40%
drop, top (VDD / VSS)          0.98% / 1.18%       1.14% / 0.95%
both levels at 1.25 times      1.84% / 2.09%       1.86% / 1.69%
frame latency, worst           19,984 cycles       19,984 cycles
mutants, main bench, slice/top 27/30, 27/30        26/30, 26/30
============================== =================== ===================

The workload power comes from ``make power-workload``, run 11's on release
1.1 rebuilt from its tag, run 12's on the working build, whose DEFs equal the
clone's. The slice's register skew grew from 20 to 83.5 ps at SS: the tree
builder balances the bank gates' branches only coarsely, and the slice's
hold buffers rose from 1,678 to 2,779 with it, while its port skew stayed at
29.4 ps. The drop at the top moved between the rails. The sign-off check
loads each slice at the centre column of its M6 pins, and the narrower die
moved the M7 straps against those columns: the nearest VDD strap now lies
0.52 um from u_slice7's load point, where in run 11 one lay 0.26 um from
u_slice0's, and a VSS strap now lies 0.16 um from u_slice5's. The worse rail
improved (1.18% to 1.14%), the VDD sum at 1.25 times rose by 0.02 points to
1.86%, and every figure keeps at least 29% of its limit.

Margins
-------

Setup improved at both levels and in flat timing, the top's port skew fell
from 59.8 to 46.4 ps, the slice's drop fell, and the frame latency is
unchanged. Three figures are worse than run 11's. Hold at the top's FF
corner is 0.7 ps below run 11's (+7.4 against +8.1 ps). Hold repair at the top aims at a 5 ps margin,
so the worst hold slack is that aim plus what repair overshot, and the top
was laid out again on the new slice. The top's VDD drop and the slice's
register skew are explained under the table above. What the change bought is in the table
above: 12.6% fewer synthesized cells in each slice and 29 to 30% less logic
power. The top grew by 3,252 routed cells, most of them design repair on the
band routes (specification, section Size).

Not checked
-----------

* The proof against release 1.1 covers the synthesized slice, in one
  direction, with scan_en and test_mode low. The placed and routed slices are
  proved against the new RTL only.
* The workload power of the top gives each slice the slice's own workload
  figure. The drop check is judged at BIST power, as before; the drop at
  workload power was not run.
* The sign-off DRC reads a sample of each level's windows.
