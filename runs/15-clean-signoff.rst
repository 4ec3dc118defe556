Run 15: make signoff again from a clean checkout, exit 0
========================================================

Run 13's ``make signoff`` ended with exit 2: ``make checks-eco`` failed on a
build path in the headers of two generated files, fixed afterwards and
checked again by hand on that build. Run 15 repeats the whole of ``make
signoff`` from a fresh clone of commit ``cdcbe34`` with an empty ``build/``,
so that one unbroken run shows every configuration signed off and every
project check passing. The design and its scripts are those of ``c14a922``
(release 1.3); the later commits change only the notes, the records, the two
generators' headers and checks or make targets that read the built design.

The run went beside CI's run of the same commit for its first 48 minutes, so
the sign-offs were given ``SIGNOFF_JOBS=10`` to keep the cores within their
number; the layout's thread counts are fixed in the make include and did not
change.

=========================================== ===== ========
step                                        start minutes
=========================================== ===== ========
slice synthesis and layout to GDS           05:02 1.8
slice whole sign-off                        05:04 22
slice views, release 1.2's top to GDS       05:26 5
release 1.2's top, whole sign-off           05:31 49
ECO synthesis, patch list, layout to GDS    06:19 1.5
ECO top, whole sign-off                     06:21 49
``make checks``, ``make checks-eco``        07:10 23
``make handoff HANDOFF_RUN=15``             07:33 1
=========================================== ===== ========

Times are of 2026-12-23, read from the files' times and the run's log.
``make signoff`` took 151.6 minutes and ended with exit 0, and ``git status``
then showed a clean tree: the figures that ``--record`` wrote to
``runs/signoff.csv`` are those that run 13 committed. ``make handoff`` ended
with exit 0 and its manifest reads ``commit cdcbe34... tree clean``.

Sign-off
--------

::

    SIGNOFF PASS aec_slice: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
    SIGNOFF PASS aec_top: 29 passed; not applicable: frozen, antenna,
        rebuilt, faults, record
    SIGNOFF PASS aec_top_eco: 30 passed; not applicable: antenna, rebuilt,
        faults, record
    PASS  frozen   8 of 8 items passed (ports, pins, pin_order, outline,
                   placement, clock_tree, netlist: 0 changes beyond the
                   listed exceptions)
    goals cells_added 13 (at most 20), nets_rerouted 27 (at most 40),
          setup_slack_ns 0.024188 (at least 0.024), hold_slack_ns 0.007366
          (at least 0.0073), port_skew_ns 0.10084 (at most 0.1009),
          ir_drop_pct 1.1367 (at most 1.14)

``record`` is not applicable in a recording run. Lock passed in each.

Project checks
--------------

``make checks`` and ``make checks-eco`` passed with no failure in the log:
SLVT share, hold buffers, clocks, the clock gates in every mode, gate reset,
flat timing in every mode at both corners, scan shift of both netlists
against ``doc/scan_chains.txt`` ("matches the netlist in order and length"),
the BIST netlist simulation, the four-state reset run, shift power, the
spread drop, the feed points, the chain file and the pin order, for release
1.2's top and for the ECO's.

Same result as run 13
---------------------

The three DEFs have the same SHA-256 as run 13's (slice ``bc6ed024...``,
release 1.2's top ``249a3622...``, ECO top ``a5985065...``). The GDS files
differ in bytes but not in content: KLayout's layout comparison of run 13's
and run 15's GDS of the slice and of the ECO's top found them equal. In the
hand-off set only the top's GDS and SPEF sums changed; the SPEF files differ
in their ``*DATE`` line alone. Every figure of the sign-off equals run 13's
(for example setup +43.4 / +24.1 / +24.2 ps and hold +8.6 / +7.4 / +7.4 ps
for the slice, release 1.2's top and the ECO's top), so the README's figures
stand.

No new layout was made; the pictures are run 12's and run 13's
(``img/12-aec_top-routed.png``, ``img/13-aec_top_eco-routed.png``).

Not done
--------

No release run was made in run 15: runs 13 and 14 made one of each
configuration on identical DEFs.
