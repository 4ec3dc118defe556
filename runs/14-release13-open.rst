Run 14: release 1.3's open items
================================

Run 13 left four items of release 1.3 undone: the release run of release
1.2's rebuilt top (killed out of memory beside the other two), ``make
checks-bad``, the sustained-workload power and the drop at 1.25 times power of
the ECO's top. Run 14 does them on run 13's clone and its build, which
nothing had changed since: the same netlists, DEFs, GDS and sign-off folders.
It also adds the stuck-at runs of the ECO's four unscanned flops. The design
is unchanged (commit ``c14a922``), and so is every layout: the top's pictures
are run 12's (``img/12-aec_top-routed.png``, release 1.2's top, whose DEF
run 13 rebuilt with the same SHA-256) and run 13's
(``img/13-aec_top_eco-routed.png``, the ECO's top).

============================================ ===== ======== ========
step                                         start minutes  commit
============================================ ===== ======== ========
release run of ``aec_top``, alone, ``-j 14`` 03:56 37.7     59948c7
``make -k checks-bad``                       04:34 5.7      ef9a6a5
``make -k checks-bad-eco``                   04:40 4.8      ef9a6a5
``make powerup-stuck``, ``-stuck-bad``       04:44 1.8      ef9a6a5
``make power-workload``, ``-eco``            04:34 14.9     ef9a6a5
============================================ ===== ======== ========

Times are of 2026-12-23. The release run was made with the clone at the
record commit ``59948c7``, as run 13's other release runs were. The clone then
took the project's later commits up to ``ef9a6a5``, which change neither the
design nor a sign-off input of the tops (the scan chain and pin order
generators' headers, the new make targets, the stuck-at bench and
``signoff/aec_top_eco.workload.toml``); ``make -n`` showed that no layout
stage would be rebuilt.

Release run of release 1.2's top
--------------------------------

Run alone this time, the release run of ``signoff/aec_top.toml`` passed. Its
largest process held 18.5 GB (``/usr/bin/time``). Lines of its report::

    PASS  lock         3 of 3 items passed (0 of 69 locked files changed)
    PASS  crossings    14 of 14 items passed
    PASS  slack        84 of 84 items passed
          setup/func/SS 0.024065 ns, ref_in_valid to u_router.hold_target[3]
    PASS  clocks       38 of 38 items passed
          port_skew/func/SS/core_clk 0.046447 ns (at most 0.0625)
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
          all 86.667 % (at least 85), 26 of 30 caught (1 others proved
          equivalent); control 95 % (at least 70), 19 of 20 caught
    PASS  drc          3 of 3 items passed
          the deck ran on 672 of the die's 3360 windows
    PASS  record       17 of 17 items passed
    figures: synth_cells=15897 cell_area_um2=5549.9 power_mw=326.59
             setup_slack_ns=0.024065 hold_slack_ns=0.007366
    SIGNOFF PASS aec_top: 30 passed; not applicable: frozen, antenna,
        rebuilt, faults

Each figure equals the whole sign-off's of run 13 and the release run's of
run 12. With this run, every configuration of release 1.3's make signoff
has passed both its whole sign-off and its release run.

Bad inputs
----------

``make -k checks-bad`` (release 1.2's top beside the slice) and ``make -k
checks-bad-eco`` (the same bad inputs with the ECO's top) both ended with exit
0: every one of the 20 targets failed on its bad input, and on the item its
case names. From the log of ``checks-bad-eco``::

    check-slvt-bad: failed as expected on slvt
    check-holdbuf-bad: failed as expected on holdbuf
    check-clocks-bad: failed as expected on unclocked
    check-gates-bad: failed as expected on enable scan
    check-gate-reset-bad: failed as expected on u_filter.u_gate_drain.u_icg
    held-registers-bad: unknown_cell, garbled, no_flops failed as expected
    check-flat-timing-bad: failed as expected on setup
    check-scan-shift-bad, check-bist-svf-bad, check-bist-netlist-bad,
    check-xreset-bad: failed as expected
    check-shift-power-bad: failed as expected on drop
    check-bump-sources-bad: failed as expected
    check-ir-top-bad: failed as expected on drop
    check-scan-chain-file-bad, check-scan-order-bad, check-pin-order-bad,
    bench-latency-bad, xcheck-reset-rule-bad, ir-split-bad: failed as expected

Workload power and the drop at 1.25 times
------------------------------------------

``make power-workload`` ran the slice's sign-off power check on the bench's
sustained workload and wrote its figure for the tops; ``make
power-workload-eco`` (new, ``signoff/aec_top_eco.workload.toml``) ran the
ECO's top with it::

    aec_slice.workload    power_mw=40.991
    aec_top.workload      power_mw=332.632  (123,195 pins annotated, 100 %)
    aec_top_eco.workload  power_mw=332.634  (123,230 pins annotated, 100 %)

The ECO's 13 cells add 0.003 mW on the workload; run 12 read 40.99 and
332.6 mW.

The drop at 1.25 times power is not a run of its own: static drop is
proportional to current, and the integration notes (section IR-drop split)
add the two levels' drops from the sign-off's drop check and scale the sum.
Run 13's whole sign-off gives the slice 0.34986% (VDD) and 0.40014% (VSS),
and the ECO's top 1.1367% and 0.94914%, the same as release 1.2's top. The
sums are 1.4866% and 1.3493% at nominal power, or 1.86% and 1.69% at 1.25
times, against 3%.

Stuck-at faults of the ECO's flops
----------------------------------

``make powerup-stuck`` (project checks, section Register port power-up) made
the 17 power-up runs with each of the eight stuck-at faults of the four new
flops, on the patched RTL. All eight were detected::

    cfg_meta0, cfg_q0, core_meta0, core_q0: detected by 17 of 17 runs
    cfg_meta1, cfg_q1: detected by 4 of 17 runs: core_first_cfg_late
        core_first_cfg_later overlap_core_first ts_request1
    core_meta1, core_q1: detected by 2 of 17 runs: cfg_first_core_late
        tap_read_core_late
    8 of 8 stuck-at faults detected
    powerup-stuck-bad: failed as expected

A copy stuck at 1 gives its side release 1.2's behaviour, so only the runs
that release the resets out of order find it: a tester that is to find it
needs such a power-up sequence. This is a fault simulation of the RTL; the
netlist's faults were not simulated.

Timing views, read again
------------------------

The sign-off's notes on a partition's timing views warn that a view written
with several corners loaded takes the slow clock-to-output at the fast
corner. The slice's views are written in one session a corner
(``tools/pnr.mk``, ``slice_view``) from constraints without
``set_driving_cell`` (``flow/aec_slice/abstract.tcl``). Read in run 13's
views, the first rising-edge arc gives 411.1 ps at SS, 286.0 at TT and 214.9
at FF (its first table entry), so the fast view has its own delays.

Not done
--------

* E3 (a cfg reset that cuts a register write) still has no run.
* The netlist's stuck-at faults on the new flops were not simulated.
