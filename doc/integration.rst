Integration notes
=================

``aec_top`` is a 6:1 strip that sits between the audio subsystem on its north
side and the application cluster on its south side. It holds eight copies of
the hardened partition ``aec_slice`` in two rows of four, facing a logic spine,
and a west column with the stream, register, TAP, BIST and reset logic. The
streams leave on the north edge, every other signal on the west edge, and the
south edge has no pins.

The top level has been placed in run 02 (first placement of both levels), on
an early abstract of the slice. The slice is routed (``build/aec_slice/final``),
and its record is not yet in the run table. Each figure below names the layout
it comes from.

Hand-off files
--------------

.. list-table::
   :header-rows: 1
   :widths: 38 32 30

   * - file
     - content
     - state
   * - ``build/aec_top/final/aec_top.gds``
     - the top level with the slice layout merged
     - not built, the top is not yet routed
   * - ``build/aec_slice/final/aec_slice.gds``
     - the routed slice
     - built
   * - ``build/aec_slice/views/aec_slice.lef``
     - the slice's abstract
     - written from the routed slice
   * - ``build/aec_slice/views/aec_slice_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the slice's timing models at three corners
     - written from the routed slice
   * - ``build/aec_slice/final/aec_slice.v``, ``aec_slice.spef``
     - the routed slice's netlist and parasitics
     - written
   * - ``constraints/aec_top/*.sdc``, ``constraints/aec_slice/*.sdc``
     - constraints of each level for the modes func, shift, capture and bist
     - in the repository
   * - the notes North-edge pin order, Scan and Memory BIST
     - the pin order written for the audio subsystem, the scan description
       and the BIST description
     - in the repository

The routed slice reads +36.2 ps of setup slack at SS and +9.4 ps of hold slack
at FF, 50.0% utilization and a 5.1% SLVT share (``final.rpt`` of the routed
slice). Neither level has been through sign-off yet.

Top-level GDS
~~~~~~~~~~~~~

The top's GDS will be streamed the same way as the slice's. KLayout reads the
final DEF with the kit's cell layouts, keeps every cell as an instance, and
copies each pin shape from the pin purpose to the metal. The slice enters as
one cell, the routed slice's GDS, placed eight times (R0 in the upper row, MX
in the lower row). The four fakeram macros have no layout in the kit, so their
cells are empty in both GDS files, and the chip's GDS merge must supply them.

Outline, layers and pins
------------------------

======================== ====================== ==================================
figure                   run 02                 with the routed slice
======================== ====================== ==================================
slice outline            334.53 x 111.51 um     324.00 x 108.00 um
die                      1448.28 x 241.38 um    1406.16 x 234.36 um (derived)
west column              81.54 um               81.54 um
spine height             14.04 um               14.04 um
channel between slices   8.10 um                8.10 um
edge margin              2.16 um                2.16 um
======================== ====================== ==================================

The west column keeps its width because, with exact 3:1 slices, it is
w = 6s + 10e - 3c for spine height s, edge margin e and channel c, whatever
the slice size. The stream pins keep the same stretch of the north edge when
the top is floorplanned again on the routed slice, and their x positions are
expected to stay, while the die shrinks.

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
* The stream pins are on M5 at the north edge (see the north-edge pin order).
  The west-edge pins are on M4, with core_clk at the spine's height
  (y = 124.76 um in run 02). The supply pins are the M9 straps.

Partition views
---------------

The slice's abstract and timing models are written by
``flow/aec_slice/abstract.tcl`` from the routed database, once for each
corner, each in a session of its own (``make views-slice``). Each session
loads the routed slice with that corner's libraries, reads the slice's one
SPEF (ASAP7 has a single set of extraction rules) and a copy of the
functional constraints, and writes the model. The slow session also writes
the LEF.

* One corner per session, because with several corners loaded the fast model
  takes the slow clock-to-output delays and hides hold misses at the top.
* The constraint copies leave out ``set_driving_cell``. The model writer would
  otherwise count the driving cell of the clock port into every arc, some
  25 ps.
* The model writer leaves out exceptions given with ``-to``, so the
  functional false paths to ``scan_out`` are timed in the model. That makes
  it tighter, never looser.
* Every slice port is registered next to its pin, so the models hold only
  short port-to-register arcs and no arc through an SRAM. The typical-only
  SRAM views do not enter the boundary timing.

================ ===================== ========================================
view             corner                clock pin to registers, rising, 0 slew
================ ===================== ========================================
aec_slice_SS.lib 0.63 V, 100 C         270.1 ps early, 310.1 ps late
aec_slice_TT.lib 0.70 V, 25 C          193.8 ps early, 222.8 ps late
aec_slice_FF.lib 0.77 V, 0 C           147.2 ps early, 173.2 ps late
================ ===================== ========================================

The late and early figures carry the 5% derates. The top's spine stages and
west-column registers hang on a branch delayed by this latency at each corner,
so that no slice input needs hold buffers.

The abstract is a 324 x 108 um block with 150 signal pins on M5 along its
south edge (x = 84.8 to 239.2 um), which faces the spine once placed, and 21
VDD and 21 VSS straps on M6, each 0.288 um wide across the full width. The
files in ``build/aec_slice/abstract`` are early views from the placed slice,
with ideal clocks and zero latency. They serve only to start the top's
floorplan, and run 02 was built on an older set of them.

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
registers, not from the clock pin. The chip's clock tree must therefore
deliver core_clk to the audio subsystem's stream registers at the block's
mean arrival, and cfg_clk and tck to their masters likewise. That arrival is
not yet known, because the top's clock tree is not yet built to the plan.

Resets
------

========= ======================== ======================== ==============================================
pin       resets                   release                  rule
========= ======================== ======================== ==============================================
rst_n     the core and all slices  after two core_clk       low for at least four core_clk edges, with
                                   edges, then staged       core_clk running
                                   along the spine
cfg_rst_n the register file        after two cfg_clk edges  none
trst_n    the TAP                  at once                  tms high while it rises. tck may be stopped
                                                            while it is low.
========= ======================== ======================== ==============================================

All three are asserted asynchronously and act on their own domain only, so
they can be released in any order. In test_mode the synchronizers of rst_n
and cfg_rst_n are bypassed and the pins act directly. After rst_n the slices
clear their SRAMs (256 core_clk cycles) and the core reloads the registers
from the register file, so cfg_clk must be running for the streams to open.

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
M7          0.544       10.8        top       straps over the whole die, landing on the
                                              slices' M6
M8          1.6         25          top       mesh
M9          1.6         25          top       mesh, the block's supply pins
=========== =========== =========== ========= ==========================================

The M9 straps run north to south over the full core height. Each rail has one
every 25 um, and a VSS strap lies 3.2 um west of each VDD strap (58 of each
in run 02). The block is fed from bumps at 50 um pitch for each rail, each
bump on an M9 strap of its own rail, so a bump lands on every other strap.
The chip places the bumps, and the top's drop must be measured with them as
the feed points. A grid fed along the whole length of its M9 straps shows
too little drop.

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

At 1.25 times nominal power the sum becomes 3%. The macros draw their given
power in this analysis: 2.4 mW for each 256x128, 1.4 mW for the 256x64 and
0.8 mW for each of the other two, which makes 17.4 mW a slice and 139.2 mW
for the 72 macros. Sign-off takes the BIST power, with all slices running in
parallel, and scan shift must be shown to draw less.

Not yet measured
----------------

* The top's routing, GDS, clock tree to the plan and insertion delay. The top
  is still floorplanned on the early slice views of run 02 and must be built
  again on the routed views.
* Sign-off of either level, flat timing across the hierarchy, and the port
  budgets at the top.
* Power and static drop at both levels, and the comparison of scan shift with
  BIST power. The sign-off configurations do not yet name the bumps as feed
  points or the BIST run as the power workload.
* The BIST simulation of the final top netlist and the scan shift simulation
  through every chain.
