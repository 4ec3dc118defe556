Run 01: first synthesis and the choice of LANES
===============================================

Both levels were synthesized at full size from the first RTL that compiled
(slice RTL of the commit that added the slice units, top RTL of the commit
that added the top units), at the SS corner with ideal clocks. The slice was
synthesized at LANES 1, 2 and 4 as a trial; the project's RTL then took the
value whose count comes nearest the planned 26,000 cells a slice.

.. list-table::
   :header-rows: 1

   * - level
     - LANES
     - cells
     - registers
     - area (um2)
     - WNS (ps)
   * - aec_slice
     - 1
     - 45,239
     - 8,472
     - 16,185
     - -196
   * - aec_slice
     - 2
     - 51,914
     - 8,902
     - 17,159
     - -160
   * - aec_slice
     - 4
     - 68,297
     - 10,331
     - 19,532
     - -257
   * - aec_top
     - \-
     - 16,310
     - 6,733
     - 3,011
     - -328

The areas include the nine macros of a slice (9,841 um2). Every count is far
above the planned 26,000 a slice. The DCD solver alone is about 14,000 cells
with 2,804 flops, because ASAP7 has no enable flop and every held register
costs a multiplexer. LANES 1 is the nearest, so the RTL default is now 1.

At LANES 1 the workload run of the testbench gives a frame period of 16,168
cycles and a frame latency of 19,450 cycles, both within the 20,000 of the
specification; the latency margin is 2.7%. LANES 2 gave 8,480 and 10,218.

Note that the locked limits give 52,000 cells for the slice and 32,000 for the
top, twice the specification's planned sizes. The size check compares against
those figures, so it passes at any of the three LANES values.

The slacks are by ideal clocks and fan-out wire estimates before any repair,
so they rank paths rather than predict the layout. The worst top path ran from
the synchronized core reset to the spine stages.
