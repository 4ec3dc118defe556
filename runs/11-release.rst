Run 11: release 1.1 from a clean checkout
=========================================

Commit ``4938a62`` was cloned into an empty folder with an empty
``build/`` and taken through ``make signoff SIGNOFF_JOBS=12`` (both levels to
GDS, the whole sign-off of each level in every mode with ``--record``, then
``make checks``). The figures that the sign-off recorded in
``runs/signoff.csv`` were committed in the clone (``8038c6f``), and
``make handoff HANDOFF_RUN=11`` and a release run of the sign-off command at
each level (``signoff run ... --release -j 12``) followed on that clean tree.
Every figure below is from that clone unless another run is named. The grid
work that came before it, with its trials and a whole sign-off of the top in
the working build, is recorded in ``11-top-grid.rst``.

What changed since run 10
-------------------------

* The top's power grid (``11-top-grid.rst``): M8 and M9 are 2 um straps 1 um
  apart, a pair every 6 and 6.4 um, and M7 has a pair every 2.16 um. A bump's
  pad lands on every strap of its rail under it, so the drop check has 1,575
  feed points a rail. Every stage of the top ran again on it.
* Power-up reset rule (review S15): the configuration handshake's request
  synchronizer has no reset, so both resets must be asserted together with
  both clocks running before either is released. The four-state power-up
  runs check the configuration load's select, and a run that breaks the rule
  fails (``make xcheck-reset-rule-bad``). The RTL is unchanged.
* The top's two synthesis warnings are explained in the project checks note,
  section Top synthesis warnings, with a router step checker in ``make
  bench`` and the four-state check above.
* The mic_lead bench run builds the derived worst frame and measures it at
  19,984 cycles.
* The mutant survivors' signal paths are written in the project checks note,
  section Mutants.
* The specification, section Size, breaks the routed top down by class
  (``make size-top``), and the hand-off manifest records whether the tree is
  clean.

The slice's RTL and scripts did not change. Its synthesized netlist, routed
DEF, abstract and timing views in the clone have the same SHA-256 as run
10's. The top's synthesized netlist equals run 10's too, and its routed DEF
equals the working build's of ``11-top-grid.rst``, so the figures of that
record are this run's.

Time
----

======================================= ======== =========
step                                    start    minutes
======================================= ======== =========
slice synthesis and layout to GDS       04:52    2.0
slice whole sign-off                    04:54    17.7
slice views, top layout to GDS          05:12    6.4
top whole sign-off                      05:18    50.2
project checks                          06:08    13.8
record commit, ``make handoff``         06:22    1.4
slice release run                       06:23    20.3
top release run                         06:44    38.9
======================================= ======== =========

``make signoff`` took 90 minutes against 72 in run 10. The top's layout
took 6 minutes against 19, since its detailed routing converged at once
(``11-top-grid.rst``), but its sign-off took 50 minutes against 28: the DRC
ran for 47 of them on the grid's many more via arrays. CI (below) ran beside
the whole sign-off of the top and the project checks.

Sign-off
--------

::

    SIGNOFF PASS aec_slice: 27 passed; not applicable: lock, frozen, antenna,
        rebuilt, levels, faults, record
    SIGNOFF PASS aec_top: 28 passed; not applicable: lock, frozen, antenna,
        rebuilt, faults, record

``lock`` is not applicable in a clone outside the project's folder, where the
locked files are not at hand. ``signoff run --only lock`` passed in the
working checkout on the same limits (the top's whole run of
``11-top-grid.rst``). ``record`` wrote the run's figures to
``runs/signoff.csv``.

Lines of the top's report::

    PASS  slack     setup/func/SS 0.018588 ns, ref_in_valid to u_ref_in.ready
                    hold/func/FF 0.008105 ns, u_merge.out_data[17] to
                    u_merge.out_last/SI
    PASS  clocks    port_skew/func/SS/core_clk 0.059832 ns (at most 0.0625),
                    mean 0.9574; 0 of 466 port registers over
    PASS  mutants   all 90 % (at least 85), 27 of 30 caught (2 others proved
                    equivalent); control 95 %, 19 of 20
    PASS  power     total 334.1 mW on the run test=bist, corner TT
    PASS  ir        drop/VDD 0.98229 % (at most 1.6), 6.88 mV at u_slice6
                    drop/VSS 1.1763 % (at most 1.6), 8.23 mV at u_slice1
    PASS  routing   0 of 36748 signal nets open, 0 shorts, 0 violations
    PASS  drc       ran 258 rules on 682 of 3408 windows; 2334385 markers in
                    16 rules that stock blocks break too, not judged
    PASS  lvs       0 shorts, 0 of the nets open; traced to their pins, not
                    checked inside: aec_slice

The port skew at the stream registers came closer to its limit (59.8 ps of
62.5 ps, against 53 ps in run 10), as the clock tree grew by about 100 ps at
SS (``11-top-grid.rst``, Results).

Project checks
--------------

All passed (``make checks``, part of ``make signoff``):

=================== ====================================================
check               result
=================== ====================================================
check-slvt          slice 4.54%, top 10.17% SLVT cells
check-holdbuf       slice 1.99%, top 7.52% of cell area
check-clocks        slice clock pins 751.3 to 758.6 ps at SS, spread 7.3 ps
check-flat-timing   setup +18.6 ps (SS), hold +5.3 ps (FF), every mode
check-scan-shift    slice chains 2,099 to 2,100, top 18,469 to 18,479
check-bist-svf      SVF and BIST tables match the RTL
check-bist-netlist  547 tck cycles of the SVF, 154 bits compared, 0 wrong
check-xreset        600 cycles after reset, 0 unknown values
check-shift-power   slice drop at shift power 0.211% (VDD), 0.229% (VSS)
check-bump-sources  feed points match the routed top (1,575 a rail)
check-ir-top        0.253% (VDD), 0.257% (VSS), limit 1.6%
check-scan-chain-   the chain file and the scan tables match the netlists
file
check-pin-order     the CSV and the pin order note match the routed top
=================== ====================================================

Before and after
----------------

=========================== ================ ================
figure                      run 10           run 11
=========================== ================ ================
slice verdict               PASS             PASS
top verdict                 OPEN (ir)        PASS
top drop, sign-off check    4.50%, 4.36%     0.98%, 1.18%
top drop, spread (check)    0.750%, 0.911%   0.253%, 0.257%
both levels at 1.25 times   6.24%, 6.06%     1.84%, 2.09%
(sign-off figures)
top setup slack at SS       +34.7 ps         +18.6 ps
top hold slack at FF        +7.0 ps          +8.1 ps
flat timing setup, hold     +26.6, +5.3 ps   +18.6, +5.3 ps
core_clk at port registers, 856.4 ps         957.4 ps
mean at SS
top cells (synth, routed)   15,897, 36,587   15,897, 35,591
top hold buffers            7.01%            7.52%
top SLVT                    8.68%            10.17%
slice clock taps spread     11.2 ps          7.3 ps
top power, BIST workload    334.2 mW         334.1 mW
top DRC markers not judged  340,045          2,334,385
worst frame latency (bench) 19,622           19,984
top mutants, main bench     27 of 30         27 of 30
slice mutants, main bench   27 of 30         27 of 30
=========================== ================ ================

Hand-off set
------------

``make handoff`` wrote the set to ``build/handoff`` (489 MB) in 84 s and
read every Liberty and LEF back with the timer and over the kit's technology
LEF. Its manifest names commit ``8038c6f`` and says ``tree clean``.

Release runs
------------

``signoff run ... --release`` applies the release bars, counts the main
testbench alone for mutants and coverage, and compares the figures with
``runs/signoff.csv``::

    SIGNOFF PASS aec_slice: 28 passed; not applicable: lock, frozen, antenna,
        rebuilt, levels, faults
    SIGNOFF PASS aec_top: 29 passed; not applicable: lock, frozen, antenna,
        rebuilt, faults

    PASS  mutants   slice: all 90 % (at least 85), 27 of 30 caught;
                    control 100 %, 20 of 20
    PASS  mutants   top: all 90 % (at least 85), 27 of 30 caught (2 others
                    proved equivalent); control 95 %, 19 of 20
    PASS  record    every recorded figure within its bound at both levels
    PASS  ir        top: drop/VDD 0.98229 %, drop/VSS 1.1763 % (at most 1.6)
    PASS  levels    aec_slice.release/report.json says PASS

Both release runs pass, so both levels are signed off. The mutant survivors
are slice 12, 16 and 22 and top 4, 10, 30 and 100 (control), the same as in
run 10. The project checks note, section Mutants, gives each one's signal
path and why no port shows it.

CI
--

``.ci/run`` (``make ci`` from an empty build folder, with HOME unset) passed
all 10 steps in 39 minutes on a fresh clone of ``a4d2b19``, run beside the
release's top sign-off and project checks. The commits after it change only
the README, the run records, ``runs/signoff.csv``, the notes and an option of
the layout picture script.

What failed or was not checked
------------------------------

* ``lock`` was not compared in the clone (see Sign-off).
* The sign-off DRC read 682 of the top's 3,408 windows. The new via arrays
  in the other windows were not run through the deck.
* The drop figures rest on the fakeram macros' fixed power, and the timing
  of paths at a macro on their typical-only views, so both are estimates.
  The SPEF of each corner is one extraction, since the kit has one set of
  rules.
* The worst frame latency, 19,984 cycles, leaves 16 cycles of the limit.
* Seven mutant survivors change nothing at a port by the reasoning and
  simulation in the project checks note, section Mutants, not by proof.
* The layout picture was drawn from the working build's routed DEF, which
  has the same SHA-256 as the clone's.
* The slice's layout did not change, so its DRC, LVS and drop are as
  signed off here on the same GDS.
