Integration notes
=================

``aec_top`` is a 6:1 strip that sits between the audio subsystem on its north
side and the application cluster on its south side. It holds eight copies of
the hardened partition ``aec_slice`` in two rows of four, facing a logic spine,
and a west column with the stream, register, TAP, BIST and reset logic. The
streams leave on the north edge, every other signal on the west edge, and the
south edge has no pins.

Release 1.3 is release 1.2's slice and top with one ECO on the top, which
holds each side of the register port's crossings in reset while either
domain is in reset (specification, section Register port reset crossing). The
ECO is laid into release 1.2's routed top, whose cells, pins, clock tree and
outline it keeps, so the figures of run 12 hold for it except where run 13
is named. Each figure below names the run it comes from.

Hand-off files
--------------

``make handoff HANDOFF_RUN=N`` writes the set below to ``build/handoff`` from
the final stages of both levels, reads every Liberty, LEF, SDC and GDS file
back, and lists each file with its size and SHA-256 in ``MANIFEST``. Corners
are SS, TT and FF.

* ``aec_slice/aec_slice.lef``, the slice's abstract
* ``aec_slice/aec_slice_<corner>.lib``, the slice's timing models, with the
  scan arcs
* ``aec_slice/aec_slice.v``, the routed slice's netlist
* ``aec_slice/aec_slice_<corner>.spef``, the slice's parasitics (one
  extraction, since the kit has one set of rules)
* ``aec_top/aec_top.gds``, the top with the slice's layout merged and the
  SRAM cells empty
* ``aec_top/aec_top.lef``, the abstract of the whole canceller
* ``aec_top/aec_top_<corner>.lib``, the canceller's timing models, with the
  arcs of every mode and the scan arcs
* ``aec_top/aec_top.v``, the routed top's netlist, the slices as blocks
* ``aec_top/aec_top_<corner>.spef``, the top's parasitics (one extraction)
* ``aec_top/aec_top_<mode>.sdc``, the constraints of func, shift, capture and
  bist, written out in full
* ``MANIFEST``, the run, the commit and the state of its tree, and every
  file's size and SHA-256

The line after the commit in ``MANIFEST`` reads ``tree clean`` when the
working tree matched the commit. Otherwise it reads ``tree not clean`` and is
followed by one line for each changed or untracked file, as ``git status
--porcelain`` gives it (``M`` modified, ``??`` untracked, and so on). A release
set must name a commit with a clean tree, since only then was it built from
that commit alone. Ignored files, ``build`` among them, are not listed.

The notes Pin order, Scan and Memory BIST stay in the repository, with the
files generated from the routed design that they describe
(``doc/pin_order.csv``, ``doc/scan_chains.txt`` and ``doc/aec_bist.svf``).
Nothing under ``build`` is committed.

Top-level GDS
~~~~~~~~~~~~~

KLayout streams the final DEF of each level with the kit's cell layouts,
keeps every cell as an instance, and copies each pin shape from the pin
purpose to the metal. The slice enters the top as one cell, the routed
slice's GDS, placed eight times (R0 in the upper row, MX in the lower row).
The four fakeram macros have no layout in the kit, so their cells are empty
in both GDS files, and the chip's GDS merge must supply them.

Outline, layers and pins
------------------------

======================== ============================
figure                   run 12
======================== ============================
slice outline            311.04 x 103.68 um (3:1)
die                      1396.44 x 232.74 um (6:1)
west column              123.66 um
spine height             21.06 um
channel between slices   8.10 um
edge margin              2.16 um
======================== ============================

=========== ============== ============ ============================================
level       signal layers  clock layers supply
=========== ============== ============ ============================================
aec_slice   M2 to M6       M4 to M6     M1 and M2 rails, M5 and M6 straps, pins on M6
aec_top     M2 to M7       M4 to M7     M1 and M2 rails, M5 to M7 straps, M8 and M9
                                        mesh, pins on M9
=========== ============== ============ ============================================

* Over a slice the top routes signals on M7 only. The slice's abstract
  obstructs M1 to M6 over its whole outline.
* The block uses every metal layer of the kit (M1 to M9) over its whole area,
  so chip-level wires must go around it.
* The stream pins are on M5 at the north edge. The west-edge pins are on M4,
  with core_clk at the spine's height. The note Pin order gives the place of
  every pin. The supply pins are the M9 straps.

Keep-outs and blockages
~~~~~~~~~~~~~~~~~~~~~~~

* The block's abstract (``aec_top.lef`` in the hand-off set) blocks M1 to M9
  and the threshold-voltage layers over the whole outline, so the chip may
  neither place cells nor route over it. Chip wires and straps go around it.
* The chip's supply reaches the block only through bumps on its M9 straps
  (section Power). Chip-level M8 or M9 straps must not cross the outline.
* The pins sit on the outline, 0.042 um deep on the west edge (M4) and on the
  north edge (M5). A neighbor's wires meet them from outside at the positions
  of ``doc/pin_order.csv``, and the south and east edges have no pins.
* The block needs no halo of its own beyond its 2.16 um edge margin, inside
  the outline, which holds no cells. Chip cells may abut the outline.

Partition views
---------------

The slice's abstract and timing models are written by
``flow/aec_slice/abstract.tcl`` from the routed database, once for each
corner, each in a session of its own (``make views-slice``). Each session
loads the routed slice with that corner's libraries, reads the slice's one
SPEF (ASAP7 has a single set of extraction rules) and a copy of the view
constraints (``constraints/aec_slice/view.sdc``), and writes the model. The
slow session also writes the LEF.

* One corner per session, because with several corners loaded the fast model
  takes the slow clock-to-output delays and hides hold misses at the top.
* The constraint copies leave out ``set_driving_cell``. The model writer would
  otherwise count the driving cell of the clock port into every arc, some
  25 ps.
* The view constraints leave scan_en and test_mode free and apply no mode
  exception, so the models carry the arcs of every mode, the scan inputs and
  scan_en included. The top's constraints select the mode. Views written from
  the functional constraints had no scan arcs, and the top's own timing then
  missed a 137 ps hold violation into slice 0's chain (review finding S9).
* The scan outputs leave through a lockup latch, whose output the model
  writer does not time. Flat timing covers those paths.
* Every slice port is registered next to its pin, so the models hold only
  short port-to-register arcs and no arc through an SRAM. The typical-only
  SRAM views do not enter the boundary timing.

The top's spine stages and west-column registers hang on branches delayed by
the slice's clock-pin-to-register latency from these models at each corner,
so that no slice input needs hold buffers.

The abstract is a 315.90 x 105.30 um block with 150 signal pins on M5 along
its south edge, which faces the spine once placed, and VDD and VSS straps on
M6 across the full width. The files in ``build/aec_slice/abstract`` are
early views from the placed slice, with ideal clocks and zero latency. They
serve only to start the top's floorplan.

Clocks
------

======== ============================== ==================================================
pin      frequency                      notes
======== ============================== ==================================================
core_clk 800 MHz, 100 MHz in shift      enters at the spine's height and feeds a balanced
                                        trunk along the spine with one tap for each column
                                        of two slices
cfg_clk  100 MHz                        register file only, in the west column
tck      50 MHz at most, 100 MHz in     TAP only, in the west column
         shift
======== ============================== ==================================================

The three clocks are asynchronous to each other in func, capture and bist,
and every crossing goes through a two-flop synchronizer or a handshake. In
shift the tester drives them in phase. The 40 ps of setup and 10 ps of hold
uncertainty must cover the jitter of the clocks at the pins.

The port budgets below count from the mean clock arrival at the block's own
port registers, not from the clock pin. The chip's clock tree must therefore
deliver core_clk to the audio subsystem's stream registers at that mean
arrival, and cfg_clk and tck to their masters likewise. The block has no clock
multiplexer, and test_mode and scan_en only force its clock gates open, so
each clock reaches the same registers over the same tree in every mode. The
sign-off run of run 12 gives these arrivals, equal in func, shift, capture
and bist:

======== ========= ========= ========= =====================================
clock    SS        TT        FF        port registers
======== ========= ========= ========= =====================================
core_clk 965.4 ps  680.9 ps  515.4 ps  466 (streams, spine ports)
cfg_clk  964.4 ps  659.7 ps  483.4 ps  92 (register port)
tck      955.8 ps  668.9 ps  501.4 ps  10 (TAP port)
======== ========= ========= ========= =====================================

Over all the top's registers core_clk arrives 971.3 to 1,161.4 ps after the
pin at SS (mean 1,033.7 ps, check-clocks, run 12). The slices' clock pins are
reached 752.9 to 758.9 ps after the core_clk pin at SS (5.9 ps apart), and
their registers sit the slice's own tree, about 357 ps at SS in its timing
model, behind that.

Resets
------

========= ======================== ======================== ==============================================
pin       resets                   release                  rule
========= ======================== ======================== ==============================================
rst_n     the core and all slices  after two core_clk       low for at least four core_clk edges, with
                                   edges, then staged       core_clk running. At power-up, asserted
                                   along the spine          before cfg_rst_n is released.
cfg_rst_n the register file        after two cfg_clk edges  low for at least four cfg_clk edges, with
                                                            cfg_clk running. At power-up, asserted
                                                            before rst_n is released.
trst_n    the TAP                  at once                  tms high while it rises. tck may be stopped
                                                            while it is low.
========= ======================== ======================== ==============================================

All three are asserted asynchronously and act on their own domain only. At
power-up, rst_n and cfg_rst_n must overlap: each must be asserted before the
other is released, as a power-on reset that drives both pins gives (interface,
section Resets). Their releases can then come in any order, with either clock
started early or late, and a later reset of one domain alone is safe. A core
that leaves reset before the cfg domain has been reset can still take a
configuration that nobody wrote (review E1). Release 1.2 needs the stricter
rule of the interface's section Resets. cfg_rst_n must not fall while a
register write is in progress (review E3). In test_mode the
synchronizers of rst_n and cfg_rst_n are bypassed and the pins act directly. After rst_n the slices
clear their SRAMs (256 core_clk cycles) and the core reloads the registers
from the register file, so cfg_clk must be running for the streams to open.

BIST entry
~~~~~~~~~~

A memory BIST run is started and read through the TAP only (note Memory BIST,
and ``doc/aec_bist.svf`` for the whole sequence). Writing START to MBIST_CTRL
makes the core finish the frame in progress on both inputs and then hold
mic_in_ready and ref_in_ready low. Output frames that the merger has not
begun are discarded and STATUS.BIST_DISCARD is set. The engines run once the
slices are idle, each slice clears its SRAMs after the run, and the inputs are
released at a frame boundary with the frame counts unchanged. With idle
streams the inputs are held for 2,874 core_clk cycles and the sequence of
the SVF takes 547 tck cycles (netlist simulation, check-bist-netlist). The
audio subsystem must keep offering words and must not read a low ready
during a run as a fault. No reset is needed before or after a run.

Restart rule for the audio subsystem
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After rst_n the block counts both input streams from word 0 of frame 0 and
cannot tell where a stream was cut. The audio subsystem must therefore:

* abandon any input frame that it had started, and restart mic_in and ref_in
  at word 0 of the same frame,
* keep ref_in at most one frame ahead of mic_in, as at any time,
* drop any output frame that it was receiving on ref_out or mic_out. Both
  valid signals fall at the first edge of reset, and that frame never gets its
  last word,
* wait for mic_in_ready and ref_in_ready, which stay low until the SRAM clear
  has ended.

cfg_rst_n and trst_n leave the streams alone. After a BIST run the inputs are
released at a frame boundary with the frame counts unchanged, so no restart
is needed there.

Port budgets
------------

The top's budgets are the specification's, held in its locked limits. Every
input is driven by BUFx2_ASAP7_75t_R and every output loads 10 fF, and every
minimum delay is 0.

================ ======================================= ========= ========= ===========
group            ports                                   clock     input     output
================ ======================================= ========= ========= ===========
audio streams    mic_in_*, ref_in_*, ref_out_*,          core_clk  500 ps    560 ps
                 mic_out_*
register port    reg_*                                   cfg_clk   4 ns      4 ns
TAP              tms, tdi, tdo                           tck       8 ns      8 ns
scan (shift)     scan_in, scan_out                       core_clk  4 ns      4 ns
================ ======================================= ========= ========= ===========

The stream budgets assume that the audio subsystem's registers are next to
the north edge. A stream output has 1,250 - 560 - 40 = 650 ps inside the block,
clock latency included, so the plan clocks the stream port registers from an
early branch near the core_clk pin. The asynchronous reset pins have no
budget.

The slice's budgets are the project's own, derived in the timing
constraints, section Slice port budgets: 750 ps in and out on the spine ports
in func, capture and bist, and 4 ns on its scan ports in shift.

Power
-----

The block has one supply, VDD and VSS, at 0.7 V typical (0.63 V at SS and
0.77 V at FF).

=========== =========== =========== ========= ==========================================
layer       width (um)  pitch (um)  level     role
=========== =========== =========== ========= ==========================================
M1, M2      0.018       row         both      rails under every row
M5          0.12        5.4         both      straps, crossing the SRAMs' M4 supply pins
                                              in the slice
M6          0.288       5.4         both      straps, the slice's supply pins
M7          0.544       2.16        top       straps over the whole die, landing on the
                                              slices' M6
M8          2.0         6.0         top       mesh
M9          2.0         6.4         top       mesh, the block's supply pins
=========== =========== =========== ========= ==========================================

The M9 straps run north to south over the full core height, a VSS strap
3.2 um west of each VDD strap, one pair every 6.4 um (217 of each, run 12). The M8
straps run east to west, 2 um wide and 1 um apart with the rails
alternating, one pair every 6 um. The kit allows no strap wider than 2 um
on M8 and M9, and wants 1 um between edges longer than 1 um, so each of the
two layers is two thirds metal. M7 carries a pair every 2.16 um, half of
the layer, and leaves the rest to the router. The grid was sized from the
drop at the slices with the slices loaded as the sign-off drop check loads
them (run 11, ``runs/11-top-grid.rst``).

The drop is measured with the block fed from bumps at 50 um pitch for each
rail, VDD and VSS alternating along each row half a pitch apart, each bump
landing a 16 um pad on every M9 strap of its own rail that lies under the
pad, two or three of them (``signoff/aec_top.power.toml``, generated from
the routed DEF).
The chip places the real bumps and must keep at least this density. A grid
fed along the whole length of its M9 straps shows too little drop.

IR-drop split
~~~~~~~~~~~~~

The static drop limit is 3% of the supply per rail, at 1.25 times the
heavier of scan shift and BIST with every macro active. Drop is proportional
to current, so we check 2.4% at nominal power, and the drops of the two
levels add:

========= ========== ============================================= ===========
level     limit      drop counted                                  at 0.7 V
========= ========== ============================================= ===========
aec_slice 0.8%       from the slice's M6 pins to its cells and     5.6 mV
                     macros
aec_top   1.6%       from the bumps to the slices' M6 pins and the 11.2 mV
                     top's own cells
sum       2.4%       from the bumps to every cell and macro        16.8 mV
========= ========== ============================================= ===========

At 1.25 times nominal power the sum becomes 3%. With the slice's 0.35% (VDD)
and 0.40% (VSS) and the top's 1.14% (VDD) and 0.95% (VSS) from the sign-off
drop check, the levels add to 1.49% and 1.35% at nominal power, or 1.86% and
1.69% at 1.25 times (run 12). Release 1.3's top (the ECO's) reads the same
drops in run 13's sign-off, and so the same sums (run 14). With each slice's
current spread over its vias the top reads 0.28% (VDD) and 0.36% (VSS)
(check-ir-top, run 12; 0.275% and 0.356% on the ECO's top in run 13).

The macros draw their given power in this analysis: 2.4 mW for each
256x128, 1.4 mW for the 256x64 and 0.8 mW for each of the other two, which
makes 17.4 mW a slice and 139.2 mW for the 72 macros. Sign-off takes the BIST
power, with all slices running in parallel: 326.6 mW for the block (40.24 mW a
slice and 4.7 mW in the top's own cells), which is 467 mA on each rail at
0.7 V, about 57 mA for each slice (run 12). On the testbench's sustained
workload the block draws 332.6 mW (40.99 mW a slice, ``make
power-workload``, run 12), and release 1.3's top 332.63 mW (``make
power-workload-eco``, run 14). Scan shift draws more logic power in a slice
(12.6 mW against 2.2 mW) but far less in all (141.5 mW), and its drop in the
slice is 0.27% at the worst pattern (project checks, run 12).

SRAM views and estimates
------------------------

The four fakeram macros of the kit are models, not memories with a layout:

* Their GDS cells are empty, in the slice and in the merged top. The chip's
  GDS merge must supply real layouts, which must fit the LEF outlines and pin
  positions used here.
* Their Liberty views exist at the typical corner only. The flow and the
  sign-off use them at every corner with a 10% cell-delay derate, so every
  path that starts or ends at a macro is timed on an estimate. The slice
  registers every macro input and output next to the macro and no
  macro-to-macro path exists, so no port of the slice or the block is timed
  through one.
* Their power is a fixed figure (2.4 mW for each 256x128, 1.4 mW for the
  256x64, 0.8 mW for the others), not a function of the workload. The
  block's power at the BIST workload, the current per rail and both levels'
  static drop therefore rest partly on these figures and are estimates.
* Their behaviour in simulation is the project's own model
  (``tb/models``), which the testbenches and the equivalence checks use.

Limits of the sign-off
----------------------

Both levels pass their whole sign-off in run 12, and the ECO's top passes
its own in run 13 (runs/13-eco.rst). These limits of that sign-off stand:

* The sign-off DRC runs the kit's deck on 672 of the top's 3,360 windows (run 12).
  The markers in rules that the kit's stock blocks break too (2,257,788 at
  the top in run 12, most of them V7.M8.AUX.2 and V6.M7.AUX.2 on the grid's via
  arrays) are not judged.
* The sign-off drop check loads each slice at the centre column of its M6
  pins (1.14% VDD and 0.95% VSS at the top, run 12). The figure moves with
  where the M7 straps fall against those columns. With each slice's current
  spread over its vias the top reads 0.28% and 0.36% (check-ir-top). The
  chip's bump map must be at least as dense as the one assumed here.
* Power, drop and the timing of paths at a macro rest on the fakeram
  figures (section SRAM views and estimates).
* The power-up overlap of rst_n and cfg_rst_n (section Resets) is the
  chip's to keep. Nothing in the block can tell a reset synchronizer that
  powered up released from one that was reset.
