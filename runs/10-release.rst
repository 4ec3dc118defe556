Run 10: closure and release 1.0 from a clean checkout
=====================================================

Commit ``23d2872`` was cloned into an empty folder with an empty ``build/``
and taken through ``make signoff SIGNOFF_JOBS=14`` (both levels to GDS, the
whole sign-off of each level in every mode with ``--record``, then
``make checks``), ``make handoff HANDOFF_RUN=10`` and a release run of the
sign-off command at each level (``signoff run ... --release -j 14``). Every
figure below is from that clone unless another run is named. The grid change
that came before it, with its own trial builds, is recorded in
``10-top-grid.rst``.

What changed since run 09
-------------------------

* The locked limits gained a goal on the die area of each level, the outlines
  of run 08 (33,265 and 334,120 um2). Both are met (33,264 and 334,119 um2).
* The TAP loads IDCODE at Test-Logic-Reset (review finding S8). The TAP unit
  test reads 0x1AEC_0001 after trst_n, after five TMS-high clocks and from
  the first tck edge, and fails on the old RTL in all three. The synthesized
  top was proved equivalent to the new RTL (``make equiv-synth-top``, exit 0)
  before the next change.
* The worst-case frame latency was derived in the specification (section
  Frame latency). The derivation found one case over the limit: a short
  microphone frame whose padding waits for the credits of slices that are out
  of step (35,283 cycles in the bench). The microphone port now takes word 0
  of a frame only when every slice has room for it (review finding S14). The
  derived worst case of every frame is then 19,984 cycles. Every bench run
  checks every frame's latency against 20,000 cycles, and the mic_lead run
  ends with the short frame after a core reset. That run fails on the old
  router (35,283 cycles) and passes now (19,437).
* The main testbench's bist run plants stuck bits in the history macro's
  simulation model and reads the fail bits through the TAP, so the main bench
  alone passes both mutant bars at both levels.
* The top's M8 straps are at a 21.6 um pitch instead of 25 um
  (``10-top-grid.rst``).
* The two levels' route, ECO and final scripts share their steps
  (``flow/common/route.tcl``). Both levels' routed DEFs came out byte for byte
  as before.
* Hand-off work: ``make handoff``, the scan chain file, the pin order CSV and
  the BIST SVF, each with its check and a bad case.
* The top drop check's bad case (a single bump) had passed on a missing input
  file rather than on the drop itself, because both failed as the same item.
  A missing or unreadable input now fails as ``input``, so the bad case
  passes only on the drop figure.

The slice's RTL and scripts' results did not change. Its routed DEF and its
timing views have the same checksums in the clone as in the working build of
run 09's layout, and the top's routed DEF equals the working build's, which
the pin order, the chain file and the layout picture were made from.

Time
----

======================================= ======== =========
step                                    start    minutes
======================================= ======== =========
slice synthesis and layout to GDS       22:15    1.8
slice whole sign-off                    22:17    16.6
slice views, top layout to GDS          22:34    19.3
top whole sign-off                      22:53    27.9
project checks                          23:21    6.1
``make handoff``                        23:27    0.9
slice release run                       23:28    14.6
top release run                         23:43    26.6
======================================= ======== =========

The top's detailed routing took 17 minutes, most of it in the last
iterations with a handful of violations left. The top's DRC ran for 28
minutes beside the other checks and set the length of its sign-off run.

Sign-off
--------

::

    SIGNOFF PASS aec_slice: 27 passed; not applicable: lock, frozen, antenna,
        rebuilt, levels, faults, record
    SIGNOFF OPEN aec_top (not signed off): 27 passed; open: ir; not
        applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` is not applicable in a clone outside the project's folder, where the
locked files are not at hand. ``signoff run --only lock`` passed in the
working checkout on the same limits. ``record`` wrote the run's figures to
``runs/signoff.csv``, which this commit carries.

Lines of the top's report::

    PASS  slack     setup/func/SS 0.034666 ns, ref_in_valid to u_ref_in.discarding
                    hold/func/FF 0.007045 ns, u_merge.u_fifo.g_row[33].row_data[29]
                    to u_merge.u_fifo.g_row[31].row_data[29]/SI
    PASS  clocks    port_skew/func/SS/core_clk 0.053 ns (at most 0.0625)
    PASS  mutants   all 90 % (at least 85), 27 of 30 caught; control 95 %,
                    19 of 20; by the design's own bench alone
    PASS  power     total 334.2 mW on the run test=bist, corner TT; each
                    aec_slice counts with the 41.16 mW of its own run
    OPEN  ir        drop/VDD 4.5016 % (at most 1.6), 31.5 mV at u_slice0
                    (283.764, 179.097); drop/VSS 4.3649 % at u_slice7
    PASS  drc       ran 258 rules on 682 of 3408 windows; 340045 markers in
                    16 rules that stock blocks break too, not judged
    PASS  lvs       0 shorts, 0 of the nets open; traced to their pins, not
                    checked inside: aec_slice

The drop check still loads each slice at one column of nodes at its centre
(``10-top-grid.rst``, section The sign-off drop check), so it reads 4.50% on
the new grid against 5.41% on the old one. The project's check with the
slices' current spread over their vias reads 0.750% (VDD) and 0.911% (VSS),
with the slice's 41.16 mW of this run (0.756% and 0.919% in
``10-top-grid.rst`` used run 09's 41.52 mW). The pending row
``aec_top:ir`` stays.

Project checks
--------------

All passed (``make checks``, part of ``make signoff``):

=================== ====================================================
check               result
=================== ====================================================
check-slvt          slice 4.54%, top 8.68% SLVT cells
check-holdbuf       slice 1.99%, top 7.01% of cell area
check-clocks        slice clock pins 674.2 to 685.5 ps at SS, spread 11.2 ps
check-flat-timing   setup +26.6 ps (SS), hold +5.3 ps (FF), every mode
check-scan-shift    slice chains 2,099 to 2,100, top 18,469 to 18,479
check-bist-svf      SVF and BIST tables match the RTL
check-bist-netlist  547 tck cycles of the SVF, 154 bits compared, 0 wrong
check-xreset        600 cycles after reset, 0 unknown values
check-shift-power   slice drop at shift power 0.211% (VDD), 0.229% (VSS)
check-bump-sources  feed points match the routed top (725 VDD, 700 VSS)
check-ir-top        0.750% (VDD), 0.911% (VSS), limit 1.6%
check-scan-chain-   the chain file and the scan tables match the netlists
file
check-pin-order     the CSV and the pin order note match the routed top
=================== ====================================================

Before and after
----------------

=========================== ================ ================
figure                      run 09           run 10
=========================== ================ ================
slice verdict               PASS             PASS
top verdict                 OPEN (ir)        OPEN (ir)
top setup slack at SS       +22.9 ps         +34.7 ps
top hold slack at FF        +7.0 ps          +7.0 ps
flat timing setup, hold     +22.6, +5.3 ps   +26.6, +5.3 ps
top cells (synth, routed)   15,874, 36,697   15,897, 36,587
top hold buffers            6.63%            7.01%
top SLVT                    8.45%            8.68%
slice clock taps spread     5.3 ps           11.2 ps
top power, BIST workload    337.0 mW         334.2 mW
top drop, sign-off check    5.41%            4.50%
top drop, spread (check)    1.576%, 1.240%   0.750%, 0.911%
workload frame latency      19,450           19,344
worst derived latency       \-               19,984
top mutants, main bench     25 of 30         27 of 30
slice mutants, main bench   26 of 30         27 of 30
=========================== ================ ================

Hand-off set
------------

``make handoff`` wrote 21 files (495 MB) to ``build/handoff`` and read every
Liberty and LEF back with the timer and over the kit's technology LEF. Its
manifest names commit ``23d2872`` and a tree with one file changed, the
``runs/signoff.csv`` that the sign-off runs had just recorded.

Release runs
------------

``signoff run ... --release`` applies the release bars, counts the main
testbench alone for mutants and coverage, and compares the figures with
``runs/signoff.csv``::

    SIGNOFF PASS aec_slice: 28 passed; not applicable: lock, frozen, antenna,
        rebuilt, levels, faults
    SIGNOFF FAIL aec_top (not signed off): 28 passed; failed: ir; not
        applicable: lock, frozen, antenna, rebuilt, faults

    PASS  mutants   slice: all 90 % (at least 85), 27 of 30 caught;
                    control 100 %, 20 of 20
    PASS  mutants   top: all 90 % (at least 85), 27 of 30 caught;
                    control 95 %, 19 of 20
    PASS  record    every recorded figure within its bound at both levels
    FAIL  ir        top: drop/VDD 4.5016 % (at most 1.6), drop/VSS 4.3649 %

A release allows no open item, so the top's release run fails on the drop
check's pending row, as expected, and on nothing else. The mutant survivors
are slice 12, 16 and 22 and top 4, 10, 30 and 100 (control). By reading the
RTL, not by proof, none of them changes anything at a port: the history
macro's extra reads, a stopped solver context's ring address, a pipeline tag
bit read only while draining, a FIFO row's clock-gate reset, a register's
reset value that the register file's copy replaces before any input opens,
and the port reset's first stage, whose ready stays low through the SRAM
clear. Survivor 100 (slice 0's eps_valid at the residual load) was not
studied, since the control bar is met without it.

CI
--

``.ci/run`` (``make ci`` from an empty build folder) passed all 10 steps in
28 minutes on a fresh clone of ``3abe80b``, the commit after the release's
design with the specification's LANES 1 schedule table. The commits after it
change only the README and the run records.

What failed or was not checked
------------------------------

* The top's drop check fails on a fault of the check, as above.
* ``lock`` was not compared in the clone (see Sign-off).
* The derived worst frame latency (19,984 cycles, a short microphone frame
  waiting for slice 0's credit) is not reached by any bench run. The bench's
  worst is 19,622.
* The SPEF of each corner is one extraction, since the kit has one set of
  rules. The fakeram macros have no layout and typical-only timing views, so
  power, drop and the timing of paths at a macro are estimates.
* No layout of the slice changed, so its DRC, LVS and drop are as signed off
  here on the same GDS, and were not studied further.
