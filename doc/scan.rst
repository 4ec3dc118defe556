Scan
====

Bazaruto-AEC has full scan with mux-D scan flops (SDFH cells of the ASAP7
library). Every slice holds four chains, the top level holds four segments,
and each of the four chains that the tester sees runs through one top segment
and then through the same chain of all eight slices. The flops are swapped for
scan flops after the floorplan and stitched by location after a first global
placement, so the order of a chain follows the layout, not the RTL.

The figures below come from the routed designs of run 08, which run 09
signed off: ``build/aec_top/final/aec_top.def`` and
``build/aec_slice/final/aec_slice.def``.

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
     - 1,677
     - 2,099
     - 18,469
     - 11
   * - 1
     - 1,678
     - 2,099
     - 18,470
     - 11
   * - 2
     - 1,678
     - 2,099
     - 18,470
     - 11
   * - 3
     - 1,679
     - 2,100
     - 18,479
     - 11

* The top has 6,712 scan flops, a mean segment of 1,678 flops and a largest
  deviation of 0.06%. A slice has 8,397 scan flops, a mean chain of 2,099.25
  and a largest deviation of 0.04%. Both are well inside the specification's
  5% of the level's mean.
* A whole chain is the top segment plus eight slice chains, so one load takes
  18,479 shift cycles, or 185 us at 100 MHz. The design holds 73,888 scan
  flops in all.
* The counts are those of the layout reports, of the floorplan check and of
  the scan shift check, which walk each chain from its scan input and pass
  through any buffer or inverter that repair put into it.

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
0            45     44       1,588
1            46     44       1,588
2            46     44       1,588
3            46     45       1,588
============ ====== ======== ========

The core_clk run of each segment is laid again after the clock tree, from its
latest branch to its earliest, so that every hop hands its bit to a register
clocked no later.

Lockup latches
~~~~~~~~~~~~~~

Every lockup latch is a DLLx1_ASAP7_75t_R (repair may size it up), which is transparent while its
clock is low. It sits on the clock of the flop before it, so the bit launched
at a rising edge moves on only at the falling edge, and the next flop keeps
half a period of hold margin against the skew between the two trees.

=================================== ========== ============================ =========================
place                               per chain  instance                     clock
=================================== ========== ============================ =========================
top, from tck to cfg_clk            1          ``scan_lockup_<i>_1``        tck
top, from cfg_clk to core_clk       1          ``scan_lockup_<i>_2``        cfg_clk
top, end of the segment             1          ``scan_lockup_<i>_slices``   leaf clock of the flop
                                                                            before it
end of each slice chain             8          ``scan_lockup_<i>``          the slice's core_clk
=================================== ========== ============================ =========================

The top has 12 latches and each slice 4, which makes 44. Each top segment
ends on the west column's early clock branch, while slice 0's first flop is
on a late tap, so the segment's last latch hands the bit on half a period
later. Without it the shift mode missed hold by 137.5 ps at FF there (review
finding S9). The latch joins the leaf clock net of the flop that launches
into it once the clock tree stands, and sits next to that flop.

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
  returns its input inverted at ``scan_out``. In the routed design chains 0
  and 3 return their input inverted and chains 1 and 2 do not (scan shift
  check, run 09).
* scan_in and scan_out have 4 ns outside the block, counted from the mean
  clock arrival at the registers (tck's for scan_in, whose chains start with
  the TAP's registers, and core_clk's for scan_out), which lags the clock pins by the insertion
  delay of the top's tree. scan_in may change from that arrival on and must
  settle within 4 ns of it. scan_out is to be sampled between 6 ns after it
  and the next one. It comes from the lockup latch at the end of slice 4's
  chain, which opens at the falling edge.
* In capture the SRAMs work as in function and have no bypass, so their read
  data is unknown to a pattern that has not written them. Pattern generation
  must mask it.

State of the checks
-------------------

* Run and passed in run 09: the floorplan check's chain test on the placed
  slice (CI), the scan shift simulation through every chain of the routed
  netlists of both levels (256 bits a chain, no wrong or unknown bit), and
  sign-off timing of the shift and capture modes at both levels, which
  includes the slices' scan ports through their timing views and flat timing
  across the hierarchy.
* Not run: pattern generation and fault coverage, and the capture cycles of a
  test in simulation.
