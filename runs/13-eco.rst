Run 13: release 1.3, an ECO on the released top for the register port's reset
==============================================================================

Release 1.2 left review finding S15 to a rule for the integrator: the core's
request synchronizer of the configuration handshake has no reset, so a core
that leaves reset before cfg_clk has reset the register file can load an
unknown or random configuration into all eight slices. Release 1.3 fixes it in
the design, as an ECO on release 1.2's routed top. rtl/ and the frozen scripts
stay as they were, so make rebuilds release 1.2's database, and the change is
``eco/rtl.patch``, applied by make to a copy in ``build/eco/rtl``. The slice
is not touched.

The fix
-------

Each side of the configuration and clear handshakes is held in reset while
either domain is in reset (specification, section Register port reset
crossing). A two-flop copy of the cfg domain's synchronized reset in core_clk
(u_cfg_reset_sync) joins the core side's reset, a copy of the core's in
cfg_clk (u_core_reset_sync) joins the cfg side's, and the source is not ready
while it is held. In test_mode each side takes only its own reset, so the
four new flops drive nothing in shift or capture and stay out of the scan
chains. The chains, ``doc/scan_chains.txt`` and the BIST SVF are release
1.2's.

Failing cases before and after
------------------------------

The power-up bench ``eco/tb/aec_powerup_tb.sv`` (project checks, section
Register port power-up) ran on both RTLs. Summary lines (``make
powerup-release``, ``make powerup-eco``)::

    release 1.2
    core_first_cfg_late: failed as expected: core cycle 6: u_config_handshake:
        destination's new request unknown
    cfg_first_core_late: failed as expected: core cycle 0: u_config_handshake:
        source ready unknown out of reset
    ts_request1: failed as expected: core cycle 7: u_core_regs: the core loads
        step 704d delta 08ae6666 mu_shift 9 ... (never held by the register file)
    r5_early: failed as expected, 5 unknown load selects
    18 passed, 0 failed          (6 fault runs and r5_early fail, 11 pass)
    release 1.3
    17 passed, 0 failed          (make powerup-eco)
    r5: pass  r8: pass  r5_early: pass   (make xcheck-eco)

============================ ============================= =============
run                          release 1.2                   release 1.3
============================ ============================= =============
core_first_cfg_late          fails (new request unknown)   passes
core_first_cfg_later         fails (new request unknown)   passes
overlap_core_first           fails (new request unknown)   passes
cfg_first_core_late          fails (source ready unknown)  passes
tap_read_core_late           fails (source ready unknown)  passes
ts_request1                  fails (wrong configuration)   passes
r5_early (old rule broken)   fails (5 unknown selects)     passes
11 other runs                pass                          pass
============================ ============================= =============

The review of the change (design review, rows E1 to E4) found the limits that
are left: the two resets must overlap at power-up (E1), a core reset shorter
than a cfg_clk period can pass the source side unseen (E2), and a cfg reset
that cuts a register write can leave a part-written word (E3). ``make
powerup-rule`` shows the first two on the patched RTL: core_then_cfg,
ts_core_then_cfg and short_core_reset fail on their checks, and overlap,
ts_overlap and long_core_reset pass (first copy 24 core cycles after the
reset).

The ECO
-------

Synthesis of the patched RTL gave 15,895 cells against release 1.2's 15,905,
with the four new registers, and renumbers every gate, so the patch cannot be
taken from the netlists by name. The router's netlist update, run on the
untouched routed top with the new netlist's gate names prefixed, found 12 of
14,800 register, block and port inputs with another signal and built them from
3 gates of the new netlist and 18 moved gate inputs. It also took every scan
flop back to the plain flop of synthesis, so that session is thrown away and
only its new cells and their connections are kept as the patch list
(``tools/eco_patch.tcl``, ``build/aec_top_eco/patch/patch.tsv``): the four
flops, five inverters, an AO221 and two AO21, 12 new or redriven nets and 18
pins of start cells moved. ``flow/aec_top_eco/apply.tcl`` makes them on the
routed database with OpenROAD's commands, sweeps the one gate left without a
load (``_25527_``, the clear handshake's old ready term), places the new cells
in free sites with every start cell locked, and routes the touched nets again.

Before the first layout run we set the targets from the patch list: at most
20 cells added (12 and up to 8 delay cells) and at most 40 nets rerouted (the
12 new nets, the nets that lose the moved pins, the two clock leaves that take
the new flops, and room for delay cells). They stand as goals in
``signoff/aec_top_eco.toml``.

The first layout put the copy of the cfg reset on a path that only shift mode
times, with all clocks in phase, and the layout's report read 5.6 ps of hold
there at the fast corner, under release 1.2's worst of 7.4 ps (review E4). The
ECO now puts a delay cell in front of a new register whose input holds by
less than 10 ps, which took one BUFx2. A whole sign-off of the first layout
(without the delay cell) read hold +7.366 ps, the same figure as run 12,
so the sign-off does not time that path as tightly as the layout's report; the
delay cell stays as margin. That trial failed only on items that the release
setup answers: ``frozen`` (a fill exception that matched nothing, removed),
``levels`` (no slice sign-off in that build) and ``record`` (not a recording
run).

Release run
-----------

Commit ``c14a922`` was cloned into an empty folder beside the project's
checkout, with an empty ``build/``, and taken through ``make signoff
SIGNOFF_JOBS=14``: the slice, release 1.2's top and the ECO's top to GDS,
the whole sign-off of each with ``--record``, then ``make checks`` and ``make
checks-eco``. The figures that the sign-off recorded in ``runs/signoff.csv``
were committed in the clone (``59948c7``), and ``make handoff
HANDOFF_RUN=13`` and a release run of each configuration followed on that
clean tree. The rebuilt top's DEF has the same SHA-256 as run 12's, and the
ECO's patch list is the one of the working build.

=========================================== ======== =========
step                                        start    minutes
=========================================== ======== =========
slice synthesis and layout to GDS           22:57    1.8
slice whole sign-off                        22:59     17.7
slice views, release 1.2's top to GDS       23:16     7.9
release 1.2's top, whole sign-off           23:24     35.0
ECO synthesis, patch list, layout to GDS    23:59     2.5
ECO top, whole sign-off                     00:02     35.4
``make checks``, ``make checks-eco``        00:37     22.2
record commit, ``make handoff``             00:59    1.2
release runs of the three, side by side     01:00    86 (ECO)
=========================================== ======== =========

``make signoff`` ended with exit 2 after 122 minutes: ``make checks-eco``
failed on the chain file check alone, whose file header named the netlists
it was written from::

    FAIL chain file: doc/scan_chains.txt differs from the chains of
         build/aec_top_eco/final/aec_top.v build/aec_slice/final/aec_slice.v
    < # from build/aec_top/final/aec_top.v build/aec_slice/final/aec_slice.v. Do not edit.
    > # from build/aec_top_eco/final/aec_top.v build/aec_slice/final/aec_slice.v. Do not edit.

Every chain matched in order and length, and the scan shift simulation of the
ECO's netlist with that file had passed. The header now names the levels
(commit ``9e3092b``). That commit was taken into the clone after the
hand-off, and ``make checks-eco`` was run again on the clone's build. Every
check up to the pin order passed, and that one failed on the same kind of
line: the pin order file and its note named the DEF they were read from.
They now name no build path (commit ``ba4833d``), which was taken into the
clone too, and ``make check-scan-chain-file``, ``make check-pin-order``
(release 1.2's top) and ``make checks-eco`` were run again: passed (exit 0). The
sign-offs, the hand-off set and the release runs read neither file.

Sign-off
--------

::

    SIGNOFF PASS aec_slice: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
    SIGNOFF PASS aec_top: 29 passed; not applicable: frozen, antenna,
        rebuilt, faults, record
    SIGNOFF PASS aec_top_eco: 30 passed; not applicable: antenna, rebuilt,
        faults, record
    (release runs, side by side with -j 5 each)
    SIGNOFF PASS aec_slice: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults
    SIGNOFF PASS aec_top_eco: 31 passed; not applicable: antenna, rebuilt,
        faults
    aec_top: killed after 6 checks (crossings, design, placement passed):
        Out of memory: Killed process 8151 (python3) ... anon-rss:15446324kB

The release run of release 1.2's rebuilt top ran out of memory beside the
other two and ``make checks-eco``, and was not run again for lack of time.
Its DEF has the same SHA-256 as run 12's, whose release run passed. Release
runs of a top must run one at a time. Lock passed in every run (0 of 69
locked files changed), and ``record`` compared both release runs with the
committed record. Mutants in the release runs, main bench alone: slice 26 of
30 and 20 of 20, ECO top 26 of 30 and 19 of 20.

Lines of the reports of the ECO's top (whole run)::

    PASS  frozen   ports, pins, pin_order, outline, placement, clock_tree,
                   netlist: 0 changes each beyond the listed exceptions
                   (placement 1, clock_tree 4, netlist 32)
          figures: cells_added=13 cells_removed=1 cells_resized=0
                   cells_moved=0 nets_rerouted=27
    PASS  equiv    6 of 6 items (final netlist against the resynthesized
                   patched RTL)
    PASS  rtl      7 of 7 items (final netlist against the patched RTL)
    PASS  crossings 15 of 15 items, the new synchronizers included
    PASS  slack    setup/func/SS 0.024188 ns, ref_in_valid to
                   u_router.hold_target[3]; hold/func/FF 0.007366 ns,
                   u_decorrelator.b_cos[0] to u_decorrelator.b_cos[3]/SI
    PASS  clocks   port_skew/func/SS/core_clk 0.046464 ns (at most 0.0625)
    PASS  ir       drop/VDD 1.1367 %, drop/VSS 0.94914 % (at most 1.6)
    PASS  mutants  all 93.333 %, 28 of 30 caught (1 proved equivalent);
                   control 95 %, 19 of 20
    PASS  goals    cells_added 13 (at most 20), nets_rerouted 27 (at most
                   40), setup_slack_ns 0.024188 (at least 0.024),
                   hold_slack_ns 0.007366 (at least 0.0073), port_skew_ns
                   0.10084 (at most 0.1009), ir_drop_pct 1.1367 (at most 1.14)
    PASS  drc      ran 258 rules; 2257792 markers in rules that stock blocks
                   break too, not judged (2257788 in run 12)

Which check proves what: ``equiv`` proves the ECO's routed netlist equal to
the synthesized patched RTL, register by register, in functional mode, and
``rtl`` compares it with the patched RTL itself. ``[frozen]`` proves that
every port, pin, the pin order, the outline, every start cell's place, the
clock tree and every cell and connection outside the listed exceptions are
release 1.2's routed top, so the logic that the ECO did not touch is release
1.2's. The exceptions are the new and removed cells and the eighteen start
gates whose inputs move to the patch's nets.

Before and after
----------------

The top before is release 1.2's (run 12, and rebuilt identically in run 13),
after is the ECO's top of run 13.

============================== =================== ===================
figure                         release 1.2 top     release 1.3 top
============================== =================== ===================
setup at SS                    +24.1 ps            +24.2 ps
hold at FF                     +7.4 ps             +7.4 ps
flat timing setup (SS)         +22.6 ps            +22.8 ps
flat timing hold (FF)          +7.4 ps             +7.4 ps
port skew, core_clk at SS      46.447 ps           46.464 ps
drop VDD, VSS                  1.14%, 0.95%        1.14%, 0.95%
drop with spread current       0.275%, 0.356%      0.275%, 0.356%
cells, synthesized             15,897              15,887
cells, routed                  38,843              38,855
hold buffers                   5,243, 8.03%        5,243, 8.02%
SLVT share                     7.77%               7.76%
power at BIST                  326.59 mW           326.60 mW
scan chains                    18,469 to 18,479    the same chains
============================== =================== ===================

Port skew is 0.017 ps worse: the two new core_clk flops load a leaf of the
west column's tree a little more, and the mean arrival of the port registers
moves with it. The sign-off's port skew figure over every clock and mode,
which the ECO's goal holds, is unchanged at 100.8 ps.

Not done or not run
-------------------

Run 14 (``14-release13-open.rst``) later did the first three items below on
this run's clone and build: the release run of release 1.2's top passed
alone, every bad input failed as expected with either top, and the workload
power and the drop at 1.25 times were read for the ECO's top.

* The sustained-workload power and the drop at 1.25 times power were not run
  again on the ECO's top; the top's BIST power moved by 0.01 mW.
* ``make checks-bad`` was not run in run 13. The new checks were seen to fail
  on bad inputs during the work: ``make powerup-release`` with ts_request0
  moved into the fault list, and ``make powerup-rule``'s limit runs.
* E3 (a cfg reset that cuts a register write) has no run.
* The tags ``v1.1`` and ``v1.2`` stay on their commits. Only their synthesis
  was run again from the tags: ``v1.2``'s netlists have the same SHA-256 as
  run 12's.
