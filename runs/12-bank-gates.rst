Run 12: the slice's held banks behind clock gates
=================================================

Release 1.1 left 5,914 of the slice's 8,397 flops holding their value
through a multiplexer, because ASAP7 has no enable flop. This run measured
them, put every bank of 4 bits or more behind its own clock gate, and took
both levels through layout again in the working build. The release run of
the same design is recorded in ``12-release.rst``, and the figures below are
that run's where it gives them.

Measure
-------

``make held-registers`` on run 11's synthesized slice (rebuilt from tag
``v1.1`` with its own flow, 8,397 flops as in run 11) found 5,914 held flops in 295
groups by hold enable, with 885.6 um2 of hold multiplexers, 0.150 um2 a flop.
A gate costs an ICGx1 and the BUFx12 that the layout puts on every gated
clock net, 0.496 um2, so a gate pays off from 4 flops (specification,
section Size, Held registers, which includes every group).

Power on the testbench's sustained workload (``make power-workload``, the
sign-off's own power check on the workload run, with the locked limits):

=================== ========= ========= ========== =========
figure              slice     slice     top        top
                    BIST      workload  BIST       workload
=================== ========= ========= ========== =========
total (mW)          41.16     42.25     334.1      342.8
clock               1.03      1.26      2.58       2.58
sequential          1.69      2.29      2.09       2.08
combinational       0.39      0.59      0.14       0.16
macro               38.06     38.10     0 (8 x     337.98 (8 x
                                        41.16)     42.25)
run length (ns)     227,730   107,050   227,730    107,050
=================== ========= ========= ========== =========

The slice's macro figure holds the SRAMs' fixed power (17.4 mW) and their
pin power. At the top, each slice is a macro. The whole sign-off gives each
the power of its own sign-off run (BIST), while ``make power-workload``
gives each the slice's workload figure. The workload draws 2.6% more than
BIST over the run. A window on the BIST phase alone was not tried.

Change
------

Every held bank of 4 bits or more in the slice's units is clocked through
its own ``aec_clock_gate``, whose enable is exactly the bank's old load
condition (specification, section Bank clock gates). That made 131 new
gates, 138 in the slice with the seven unit gates. A reviewer who had no part
in the change worked the plan through the released RTL and found G1 to G5
(design review, section Bank clock gates). The RTL was written at the same
time in three parts, and the findings were answered before it was
integrated.

The locked testbench gives the same log as release 1.1 in all 12 runs, line
for line, apart from the simulator's own trailer: every frame figure,
frame period 16,168 and workload latency 19,344 cycles, mic_lead 19,984.
``make equiv-release-slice`` proves the synthesized slice against release
1.1's slice RTL through the release netlist (tools note, Equivalence).

Layout
------

The floorplan sizes the slice's core from the synthesized area, so the
outline shrank at 3:1 from 315.90 x 105.30 um to 311.04 x 103.68 um, and the
top's die from 1415.88 x 235.98 um to 1396.44 x 232.74 um. The slice closed
at the first try. The top took six:

1. The run to the trunk's centre node fell from four 190 um segments to three
   of 250 um, which took 90 ps each at FF against 44 to 63 ps. On global
   routes every path from the west column into the first spine stage missed
   hold by up to 90 ps at FF, 556 hold buffers crowded the east edge of its
   fence (953 global-route edges over their capacity) and detailed routing
   swung between 96 and 2,187 violations. Stopped after 25 minutes.
2. Repeaters at most 200 um apart: hold -71 ps at FF on global routes, 852
   edges over after repair, no convergence. Stopped.
3. The west column's lead set again on global routes before repair (209 ps
   down to 93 ps at SS): hold -17.5 ps at FF, but 1,946 hold buffers, 613
   edges over. Stopped.
4. The slice's pins spread evenly along their stretch (61 of 150 had sat
   within 20 um beside that fence): 412 edges over. Stopped.
5. Repair buffers whose loads all lie in a fence joined it: 5,507 did, whole
   repeater chains among them, and setup fell to -52.5 ps on global routes,
   so the stage stopped itself.
6. Only buffers within 15 um of the fence join it (304 after the tree, 742
   after global-route repair): 5 edges over before repair and 94 after,
   detailed routing from 760 violations to 0 in a minute, and the ECO round
   after it clean.

Checks written for the change
-----------------------------

* ``make check-gates``: the 138 gates by unit, the tree behind each, enable
  setup at SS and hold at FF in every mode, and every test enable traced to
  scan_en (review G1).
* ``make check-gate-reset``: every gate in front of a flop with a
  synchronous reset opens on reset (review G3).
* ``make held-registers``: the table above, and what is left after the
  change.
* ``make equiv-release-slice``: the proof against release 1.1.
* The slice watch bench (``tb/aec_slice_watch_tb.sv``) and the top watch
  bench, extra benches of each sign-off for the mutant survivors (project
  checks, section Mutants).

Each fails on its bad input (``check-gates-bad``, ``check-gate-reset-bad``,
``held-registers-bad``, ``equiv-release-slice-bad``).
