Scan
====

Bazaruto-AEC has full scan with mux-D scan flops (SDFH cells of the ASAP7
library). Every slice holds four chains, the top level holds four segments,
and each of the four chains that the tester sees runs through one top segment
and then through the same chain of all eight slices. The flops are swapped for
scan flops after the floorplan and stitched by location after a first global
placement, so the order of a chain follows the layout, not the RTL.

The chains are listed element by element in ``doc/scan_chains.txt``, which
is generated from the routed netlists of both levels, and every table below
that lists chains is generated from that file (section Chain file).

Chains
------

Top chain i enters at ``scan_in[i]``, runs through top segment i, then through
chain i of slices 0, 1, 2, 3, 7, 6, 5 and 4, and leaves at ``scan_out[i]``.
The upper row is crossed from west to east and the lower row from east to
west, so every chain starts and ends at the west edge, where the scan pins
are. All eight slices are the same hardened block, so slice chain i has the
same length and order in each of them.

.. generated chains begins

===== ========== =========== ========= =============== =========== =========== ======= ============
chain in         out         top flops then slices     slice flops whole chain latches out inverted
===== ========== =========== ========= =============== =========== =========== ======= ============
0     scan_in[0] scan_out[0] 1,677     0 1 2 3 7 6 5 4 2,099       18,469      11      yes
1     scan_in[1] scan_out[1] 1,678     0 1 2 3 7 6 5 4 2,099       18,470      11      no
2     scan_in[2] scan_out[2] 1,678     0 1 2 3 7 6 5 4 2,099       18,470      11      no
3     scan_in[3] scan_out[3] 1,679     0 1 2 3 7 6 5 4 2,100       18,479      11      yes
===== ========== =========== ========= =============== =========== =========== ======= ============

.. generated chains ends

A whole chain is the top segment plus eight slice chains, and the lengths
count flops only. The latches count those of the top segment and of the eight
slices. One load takes as many shift cycles as the longest whole chain.

.. generated balance begins

========= ========== ========== =================
level     scan flops mean chain largest deviation
========= ========== ========== =================
aec_slice 8,397      2,099.25   0.04%
aec_top   6,712      1,678.00   0.06%
========= ========== ========== =================

.. generated balance ends

The specification's limit is 5% of the level's mean.

Order inside a level
~~~~~~~~~~~~~~~~~~~~

In a slice the flops are sorted by their distance from the spine edge and cut
into four bands of equal count. Each band is a serpentine over columns 5 um
wide, from west to east, so that a chain starts near the ``scan_in`` pins and
ends near the ``scan_out`` pins of the slice.

At the top each clock domain is cut into four runs of equal count along the
same kind of serpentine. Segment i takes run i of tck, then of cfg_clk, then of
core_clk, and then enters slice 0:

.. generated domains begins

======= === ======= ======== ======================
segment tck cfg_clk core_clk order
======= === ======= ======== ======================
0       45  44      1,588    tck, cfg_clk, core_clk
1       46  44      1,588    tck, cfg_clk, core_clk
2       46  44      1,588    tck, cfg_clk, core_clk
3       46  45      1,588    tck, cfg_clk, core_clk
======= === ======= ======== ======================

.. generated domains ends

The core_clk run of each segment is laid again after the clock tree, from its
latest branch to its earliest, so that every hop hands its bit to a register
clocked no later.

Lockup latches
~~~~~~~~~~~~~~

Every lockup latch is a DLL cell of the library (DLLx1, which repair may size
up), which is transparent while its clock is low. It sits on the clock of the
flop before it, so the bit launched at a rising edge moves on only at the
falling edge, and the next flop keeps half a period of hold margin against
the skew between the two trees. A latch adds no shift cycle.

A top segment has three latches: ``scan_lockup_<i>_1`` from tck to cfg_clk,
``scan_lockup_<i>_2`` from cfg_clk to core_clk, and ``scan_lockup_<i>_slices``
at its end, on the leaf clock of the flop before it. Each slice chain ends on
``scan_lockup_<i>``. Each top segment ends on the west column's early clock
branch, while slice 0's first flop is on a late tap, so the segment's last
latch hands the bit on half a period later. Without it the shift mode missed
hold by 137.5 ps at FF there (review finding S9). The latch joins the leaf
clock net of the flop that launches into it once the clock tree stands, and
sits next to that flop. The clock column below is the clock port that the
latch's clock pin is traced back to, through the tree and its gates.

.. generated latches begins

========= ===== ======= ======================== ======== ===============
level     chain element instance                 clock    hands on to
========= ===== ======= ======================== ======== ===============
aec_slice 0     2100    ``scan_lockup_0``        core_clk ``scan_out[0]``
aec_slice 1     2100    ``scan_lockup_1``        core_clk ``scan_out[1]``
aec_slice 2     2100    ``scan_lockup_2``        core_clk ``scan_out[2]``
aec_slice 3     2101    ``scan_lockup_3``        core_clk ``scan_out[3]``
aec_top   0     46      ``scan_lockup_0_1``      tck      a cfg_clk flop
aec_top   0     91      ``scan_lockup_0_2``      cfg_clk  a core_clk flop
aec_top   0     1680    ``scan_lockup_0_slices`` core_clk ``u_slice0``
aec_top   1     47      ``scan_lockup_1_1``      tck      a cfg_clk flop
aec_top   1     92      ``scan_lockup_1_2``      cfg_clk  a core_clk flop
aec_top   1     1681    ``scan_lockup_1_slices`` core_clk ``u_slice0``
aec_top   2     47      ``scan_lockup_2_1``      tck      a cfg_clk flop
aec_top   2     92      ``scan_lockup_2_2``      cfg_clk  a core_clk flop
aec_top   2     1681    ``scan_lockup_2_slices`` core_clk ``u_slice0``
aec_top   3     47      ``scan_lockup_3_1``      tck      a cfg_clk flop
aec_top   3     93      ``scan_lockup_3_2``      cfg_clk  a core_clk flop
aec_top   3     1682    ``scan_lockup_3_slices`` core_clk ``u_slice0``
========= ===== ======= ======================== ======== ===============

.. generated latches ends

What is not scanned
-------------------

Every flop of the slice is in a chain. At the top 25 flops are left out:

.. list-table::
   :header-rows: 1
   :widths: 40 8 52

   * - flops
     - count
     - reason
   * - ``u_tap.state[3:0]`` and ``u_tap.instruction[3:0]``
     - 8
     - reset asynchronously by trst_n. The TAP is the test controller, so it
       keeps its state through scan.
   * - ``u_tap.mbist_control[9:0]``
     - 10
     - the same, and a scanned START could launch a BIST run that wipes all
       72 macros
   * - ``u_tap.tdo``
     - 1
     - the same, on the falling edge of tck
   * - ``u_core_reset``, ``u_port_reset`` and ``u_cfg_reset``, two each
     - 6
     - reset synchronizers, cleared asynchronously from their pin and
       bypassed in test_mode

No ASAP7 scan flop has an asynchronous reset, so these flops have no scan
twin in the library.

The SRAM arrays are not in any chain. They are tested by the memory BIST
instead.

Modes
-----

The tester holds scan_en and test_mode for the whole of each mode, and the
sign-off constraints fix them by case analysis.

========= ======== ========== =========================================== ========
mode      scan_en  test_mode  clocks                                      trst_n
========= ======== ========== =========================================== ========
func      0        0          core_clk 1.25 ns, cfg_clk 10 ns, tck 20 ns  any
shift     1        1          all three at 10 ns, in phase                low
capture   0        1          as in func                                  low
bist      0        0          as in func                                  high
========= ======== ========== =========================================== ========

In test_mode the reset synchronizers are bypassed, so rst_n and cfg_rst_n act
directly as the synchronous resets of their domains and can be driven by the
pattern. They are held high during shift.

Shifting
--------

#. Hold trst_n low for the whole scan test. The TAP then stays in
   Test-Logic-Reset with MBIST_CTRL at 0, whatever tck and tms do, and no
   BIST run can start.
#. Set test_mode to 1 and scan_en to 1. Every clock gate then passes its
   clock (its test enable is scan_en), and every SRAM chip enable is held low,
   so that shifting never writes an array.
#. Pulse core_clk, cfg_clk and tck together at 10 ns. Each pulse moves all
   four chains by one flop. A load takes as many pulses as the longest whole
   chain, and the shorter chains take don't-care bits at their start to fill
   the difference.
#. Set scan_en to 0 and apply the capture pulses in the capture mode, then
   set scan_en to 1 and unload while the next pattern loads.

Points to note:

* Each SDFH cell passes its state on from its inverted output (QN), so a bit
  is inverted at every flop, and repair may have put inverters into a chain.
  The chain file gives for every element whether the bit at its input is the
  complement of the bit shifted in at ``scan_in``, and the chain table gives
  the same for ``scan_out``. The latches do not invert.
* scan_in and scan_out have 4 ns outside the block, counted from the mean
  clock arrival at the registers (tck's for scan_in, whose chains start with
  the TAP's registers, and core_clk's for scan_out), which lags the clock pins
  by the insertion delay of the top's tree. scan_in may change from that
  arrival on and must settle within 4 ns of it. scan_out is to be sampled between 6 ns after it
  and the next one. It comes from the lockup latch at the end of slice 4's
  chain, which opens at the falling edge.
* In capture the SRAMs work as in function and have no bypass, so their read
  data is unknown to a pattern that has not written them. Pattern generation
  must mask it.

Chain file
----------

``doc/scan_chains.txt`` lists every element of every chain in shift order,
one line each, with the slice's chains first and the top's after them. It is
generated by ``scripts/scan_chains.py`` from the routed netlists
(``make scan-chain-file``), which also writes the tables of this description,
and must not be edited by hand. Lines that start with ``#`` are comments, and
the fields of a line are separated by blanks:

========= ==============================================================
field     content
========= ==============================================================
level     ``aec_slice`` or ``aec_top``
chain     chain number, 0 to 3
element   position in the chain at its level, 0 for the scan input
kind      ``port``, ``flop``, ``latch`` or ``block``
instance  instance name in the netlist, or the port for a ``port`` line
cell      library cell, the block's module for a ``block`` line, else ``-``
pin       the pin the chain enters by (SI, D, or the block's ``scan_in``)
clock     clock port that reaches the element, else ``-``
inverted  1 when the bit at the element's input is the complement of the
          bit at the level's ``scan_in``
========= ==============================================================

A ``block`` line at the top stands for the whole slice chain of its level
and number, so top flop k of a chain in the shift order is found by counting
flops and expanding each block line with the slice's chain. Instance names
are those of the flat netlist of each level, and a slice's element is reached
at the top through the slice's instance (``u_slice3``). The inversion of an
element behind a slice is the block line's inversion combined with the
element's own inversion in the slice.

After n shift cycles, flop k of a whole chain (counted in flops from
``scan_in``, starting at 1) holds the bit shifted in at cycle n - k, counted
from 0, and holds its complement when its inverted field is 1.

The scan shift check compares the chains that it traces in the netlist it
simulates with this file, element by element. The simulation then takes the
lengths and inversions of the chains from the file, and once the chains are
full it reads every flop that the file lists and expects the bit that its
place and inversion give. A second check (``make check-scan-chain-file``)
regenerates the file and the tables from the current build and fails when
either differs from what is committed. The routed netlists will change again
before the release, so the file and the tables must be regenerated and
committed after the final build.

State of the checks
-------------------

* Run and passed on the current routed netlists: the scan shift simulation
  with the chain file at both levels (256 bits a chain at ``scan_out``, and
  every listed flop read in 16 cycles, with no wrong or unknown bit).
* Run and passed: the floorplan check's chain test on the placed slice (in
  CI), and in run 10 the sign-off timing of the shift and capture modes at
  both levels, which includes the slices' scan ports through their timing views
  and flat timing across the hierarchy.
* Not run: pattern generation and fault coverage, and the capture cycles of a
  test in simulation.
