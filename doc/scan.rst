Scan
====

Bazaruto-AEC has full scan with mux-D scan flops (SDFH cells of the ASAP7
library). Every slice holds four chains, the top level holds four segments,
and each of the four chains that the tester sees runs through one top segment
and then through the same chain of all eight slices. The flops are swapped for
scan flops after the floorplan and stitched by location after a first global
placement, so the order of a chain follows the layout, not the RTL.

The figures below come from the placed DEFs:

* top level: ``build/aec_top/place/aec_top.def``, run 02 (first placement of
  both levels),
* slice: ``build/aec_slice/place/aec_slice.def``, the LANES = 1 placement
  behind the first routed slice. It has no record in the run table yet. The
  routed ``build/aec_slice/final/aec_slice.def`` carries the same chains.

Chains
------

Top chain i enters at ``scan_in[i]``, runs through top segment i, then through
chain i of slices 0, 1, 2, 3, 7, 6, 5 and 4, and leaves at ``scan_out[i]``.
The upper row is crossed from west to east and the lower row from east to
west, so every chain starts and ends at the west edge, where the scan pins
are.

.. list-table:: Chain lengths in flops
   :header-rows: 1

   * - chain
     - top segment
     - slice chain
     - whole chain
     - lockup latches
   * - 0
     - 1,678
     - 2,091
     - 18,406
     - 10
   * - 1
     - 1,680
     - 2,091
     - 18,408
     - 10
   * - 2
     - 1,679
     - 2,091
     - 18,407
     - 10
   * - 3
     - 1,681
     - 2,092
     - 18,417
     - 10

* The top has 6,718 scan flops, a mean segment of 1,679.5 flops and a largest
  deviation of 0.09%. A slice has 8,365 scan flops, a mean chain of 2,091.25
  and a largest deviation of 0.04%. Both are well inside the specification's
  5% of the level's mean.
* A whole chain is the top segment plus eight slice chains, so one load takes
  18,417 shift cycles, or 184 us at 100 MHz. The design holds 73,638 scan
  flops in all.
* The counts are those of the placement reports and of the floorplan check,
  which walk each chain from its scan input and pass through any buffer or
  inverter that repair put into it.

Order inside a level
~~~~~~~~~~~~~~~~~~~~

In a slice the flops are sorted by their distance from the spine edge and cut
into four bands of equal count. Each band is a serpentine over columns 5 um
wide, from west to east, so that a chain starts near the ``scan_in`` pins and
ends near the ``scan_out`` pins of the slice.

At the top each clock domain is cut into four runs of equal count along the
same kind of serpentine. Segment i takes run i of tck, then of cfg_clk, then of
core_clk, and then enters slice 0:

============ ====== ======== ========
segment      tck    cfg_clk  core_clk
============ ====== ======== ========
0            45     44       1,589
1            46     44       1,590
2            46     44       1,589
3            46     45       1,590
============ ====== ======== ========

Lockup latches
~~~~~~~~~~~~~~

Every lockup latch is a DLLx1_ASAP7_75t_R, which is transparent while its
clock is low. It sits on the clock of the flop before it, so the bit launched
at a rising edge moves on only at the falling edge, and the next flop keeps
half a period of hold margin against the skew between the two trees.

=================================== ========== ===================== ===================
place                               per chain  instance              clock
=================================== ========== ===================== ===================
top, from tck to cfg_clk            1          ``scan_lockup_<i>_1`` tck
top, from cfg_clk to core_clk       1          ``scan_lockup_<i>_2`` cfg_clk
end of each slice chain             8          ``scan_lockup_<i>``   the slice's core_clk
=================================== ========== ===================== ===================

The top has 8 latches and each slice 4, which makes 40. The join from the end
of a top segment into slice 0 has no latch, since the plan puts the top's
core_clk registers on a branch balanced with the slice registers. The four
segments of run 02 end on FIFO rows of ``u_ref_out`` and ``u_merge`` and on a
spine stage (``u_spine_east3``), none of them a stream port register on the
early branch. Hold on these joins is checked in the shift mode like any other
path once the top's clock tree is built.

What is not scanned
-------------------

Every flop of the slice is in a chain. At the top, run 02 left 23 flops out:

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
   * - ``u_core_reset`` and ``u_cfg_reset``, two each
     - 4
     - reset synchronizers, cleared asynchronously from their pin and
       bypassed in test_mode

No ASAP7 scan flop has an asynchronous reset, so these flops have no scan
twin in the library. The current RTL adds ``u_port_reset``, a third reset
synchronizer for the stream readies, whose two flops join the list at the
next top-level placement.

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
   four chains by one flop. A load takes 18,417 pulses, and the three shorter
   chains take don't-care bits at their start to fill the difference.
#. Set scan_en to 0 and apply the capture pulses in the capture mode, then
   set scan_en to 1 and unload while the next pattern loads.

Points to note:

* Each SDFH cell passes its state on from its inverted output (QN), so a bit
  is inverted at every flop. Flop k of a chain, counted from ``scan_in`` and
  starting at 1, holds the bit shifted in inverted k - 1 times. The
  inverters that repair put into a chain add up to an even number in every
  chain of both DEFs, and the latches do not invert, so a chain of odd length
  returns its input inverted at ``scan_out``. That holds for chains 2 and 3
  and not for chains 0 and 1.
* scan_in and scan_out have 4 ns outside the block, counted from the mean
  clock arrival at the registers, which lags the clock pins by the insertion
  delay of the top's tree. scan_in may change from that arrival on and must
  settle within 4 ns of it. scan_out is to be sampled between 6 ns after it
  and the next one. It comes from the lockup latch at the end of slice 4's
  chain, which opens at the falling edge.
* In capture the SRAMs work as in function and have no bypass, so their read
  data is unknown to a pattern that has not written them. Pattern generation
  must mask it.

State of the checks
-------------------

* Run: the floorplan check, whose chain test passed on the top of run 02 and
  on both the placed and the routed LANES = 1 slice. On the routed slice the
  same check fails its utilization test at 92.6%, because it counts the fill
  cells. The routed slice's own report gives 50.0%.
* Not yet run: a shift simulation through every chain of the routed netlists,
  sign-off timing of the shift and capture modes at the top, and any pattern
  generation. The inversion rule above comes from the netlist and has not been
  seen in simulation.
