Run 02: first placement of both levels
======================================

Both levels were floorplanned from the data flow, scan-stitched and placed.
The slice used the LANES 2 netlist of a synthesis made before LANES was set
to 1, so its figures will move when the slice is placed again.

.. list-table::
   :header-rows: 1

   * - figure
     - aec_slice
     - aec_top
   * - die (um)
     - 334.53 x 111.51 (3:1)
     - 1448.28 x 241.38 (6:1)
   * - placed cells
     - 50,917
     - 21,584
   * - utilization
     - 49.4% placed, 53.9% projected at routing
     - 88.4% with the slices
   * - SLVT share
     - 6.6%
     - 2.6%
   * - setup WNS / TNS (ps)
     - +37.5 / 0
     - -71.4 / -935.3
   * - scan chains
     - 4 of 2,252 to 2,253 flops
     - 4 top segments of 1,678 to 1,681 flops
   * - first global route
     - no overflow
     - no overflow

The top misses on two structures in its RTL, both seen in the setup report:

* the synchronized core reset reaches every spine stage in one cycle, across
  1.4 mm (worst path ``u_core_reset.stage2_n`` to ``u_spine_east3.control[11]``);
* the core reset gates ``mic_in_ready`` and ``ref_in_ready`` through logic, and
  misses the 560 ps output budget by 45 ps.

Both are RTL fixes: the reset is staged along the spine, one registered copy a
column, and the stream ports get a reset source of their own near the pins.

A fence of a quarter slice width holds each spine stage in the spine. A wider
fence (0.6) gave -868 ps and 1,189 overflowing edges, because the stages' logic
piled up at the fence edge; without fences the merger drifted 700 um into the
spine.

Not yet checked at this run: clock tree, routing, hold, and the sign-off
command's early check of the placed slice (a run on an earlier placement
failed its sdc check for want of the slice's port budgets in the sign-off
configuration).

.. image:: img/02-aec_slice-placed.png
   :width: 100%

.. image:: img/02-aec_top-placed.png
   :width: 100%
