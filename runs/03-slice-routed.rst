Run 03: the slice routed to GDS
===============================

The slice (LANES 1) was taken from synthesis through the clock tree,
routing, filler and GDS, and its abstract and per-corner timing views were
written. The figures below are from the rebuild at the commit that made the
slice's reset four-state clean (``make views-slice``, 4.6 minutes on 4
threads, 8 for detailed routing).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold WNS at FF (ps)
     - overflow
     - router DRC
     - cell area (um2)
     - utilization
   * - placement, ideal clocks
     - +14.7 / 0
     - \-
     - \-
     - \-
     - \-
     - \-
   * - clock tree, after repair
     - +22.5 / 0
     - \-
     - \-
     - \-
     - \-
     - \-
   * - detailed route, extracted
     - +22.7 / 0
     - +9.3
     - 0
     - 0
     - 7,079
     - 50.1%

Other figures of the routed slice: 45,898 cells, SLVT share 4.95%, hold
buffers 1,767 (147 um2, 2.1% of cell area), clock latency 277 to 305 ps at SS
and 147 to 165 ps at FF with 27 ps and 18 ps of skew, four scan chains of
2,099 to 2,100 flops.

The SRAM clock pins at first hung on leaves of the register tree after it was
built, as the closing notes suggest. Here that arrived 50 ps late, because
almost every register sits behind one of seven clock gates and no ungated leaf
lies near the macros; taking a higher net slowed the whole tree by 110 ps.
Each SRAM clock pin now gets its own BUFx8 beside the pin before the tree is
built, so the tree builder balances it like a register. The pins then lie
between -5.7 and +19.2 ps of the register mean at SS, and hold buffers at the
clock tree fell from 1,587 to 989.

A first sign-off timing run on an earlier build failed hold in shift mode by
61 ps (``scan_in[0]`` to a scan input inside the update lane) and found eight
ports that met logic without a buffer. The flow had repaired only the
functional mode, where ``scan_in`` is a false path. Repair now covers the func
and shift modes at both corners, and every port that meets logic gets a
buffer. On the build before this rebuild, the sign-off command's slack, clocks
and electrical checks passed::

    PASS  slack        72 of 72 items passed
    PASS  electrical   25 of 25 items passed
    PASS  clocks       20 of 20 items passed
    setup_slack_ns 0.03903, hold_slack_ns 0.010181, clock_skew_ns 0.020,
    port_skew_ns 0.012, clock_slew_ps 25.7

The routed utilization is 50.1%, below the 53% of the specification. The
floorplan sized the core with a growth of 16% from the scan netlist to the
routed one (the closing notes give 8 to 24%) and 371 um2 of SRAM hold buffers;
this slice grew 4% and took 147 um2 of hold buffers in all. The next floorplan
takes its growth from this measurement.

Not run on this build: DRC, LVS, power, IR drop and the function checks of the
sign-off command (a whole run was started on it).

.. image:: img/03-aec_slice-routed.png
   :width: 100%
