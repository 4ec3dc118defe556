Run 08: both levels rebuilt at 53%, and the scan boundary between them
=======================================================================

Both levels were built again from an empty build folder. The slice's core is
now sized from the growth that runs 03 and 06 measured (6% from the scan
netlist, two hold buffers a macro input) instead of the earlier allowances
(16%, five), and the top was rebuilt on the new slice. The first flat timing
run across the hierarchy then found a gap at the boundary, and the top took
three more builds to close it. Figures are the layout flow's final reports
(SS for setup, FF for hold) and the project's checks.

Slice
-----

.. list-table::
   :header-rows: 1

   * - figure
     - run 06
     - run 08
   * - core
     - 321.84 x 105.84 um
     - 313.74 x 103.14 um
   * - die
     - 324.00 x 108.00 um
     - 315.90 x 105.30 um
   * - utilization, routed
     - 50.1%
     - 52.7%
   * - cells
     - 45,726
     - 45,634
   * - setup WNS at SS (ps)
     - +33.4
     - +26.6
   * - hold WNS at FF (ps)
     - +7.6
     - +5.3
   * - hold buffers
     - 1,702 (2.0%)
     - 1,678 (1.99%)
   * - SLVT share
     - 5.63%
     - 4.54%

The routed DEF came out the same, byte for byte, from two builds in separate
folders, so the flow repeats at its pinned thread counts.

Flat timing
-----------

The first top on the new slice read +53.4 ps of setup and +6.3 ps of hold in
its own report, but the flat check failed::

    FAIL hold: func hold at fast: worst -141.1 ps
    FAIL setup: func setup at slow: worst -60.5 ps
    FAIL hold: shift hold at fast: worst -137.5 ps

The functional misses were all port paths. Flat, the slices' registers
joined the mean clock arrival from which the port budgets count, and the
reference register moved from the west column (476 ps at FF) to a spine
stage (660 ps). The check now takes the reference registers that the top's
own timing picks, with the slices as hard blocks.

The shift miss was real: the west column's last scan flop (clocked at
401 ps at FF) fed slice 0's first scan flop (660 ps) directly::

    u_merge.u_fifo.g_row[37].row_data[20]/CLK   401.2
    u_slice0/u_update.upper_ri[0][27]/SI        541.1 arrival, 678.6 required

The slice's timing views had been written from its functional constraints,
whose scan_en case analysis and false paths removed every scan-port arc, so
the top's own timing never saw these paths. The views now come from a view
mode that leaves the test straps free (new arcs on scan_en and scan_in, hold
up to 190 ps at SS), the top cuts the slices' scan pins outside shift, and
each top segment ends in a lockup latch before slice 0.

Top builds
----------

.. list-table::
   :header-rows: 1

   * - build
     - change
     - west column at SS
     - hold buffers
     - tap spread at SS
   * - a
     - on the new slice
     - 873.8 ps
     - 4,738 (7.39%)
     - 13.6 ps
   * - b
     - views with scan arcs, segment lockups on the west tree
     - 1,137.5 ps
     - 6,648 (10.04%)
     - 23.0 ps
   * - c
     - lockups off the trees, then on their launching flop's leaf net
     - 893.3 ps
     - 4,276 (7.02%)
     - 24.3 ps
   * - d
     - a repeater of its own for each trunk column
     - 871.8 ps
     - 3,953 (6.30%)
     - 9.7 ps

In build b the tree builder made the west tree 17 levels deep with the four
new latches among its sinks (latency 946 to 1,025 ps against 277 to 283 ps
in build a), which put the west column behind the slices and the hold
buffers over the 10% limit. In build c the taps of each trunk half shared
one net, and the west pair came 21 ps apart on it (tap inputs at 170 and
122 ps of slew); the tap-match step had no faster flavor left for the late
tap. With a repeater per column the step matched the taps within 9.7 ps.

Build d is the top that goes to sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 1415.88 x 235.98 um (6:1)
   * - cells
     - 37,018 (hold buffers 3,953, 338.3 um2, 6.30%)
   * - setup WNS at SS, func and shift (ps)
     - -0.0, +203.2
   * - hold WNS at FF (ps)
     - +7.2
   * - SLVT share
     - 6.92%
   * - slice clock pins at SS
     - 664.9 to 674.6 ps (9.7 ps)
   * - scan chains
     - 18,468 to 18,479 flops, 11 lockup latches each

Project checks on build d and the routed slice
----------------------------------------------

::

    check_flat_timing: func, shift, capture, bist at slow and fast passed
      worst setup -0.0 ps (func, slow), worst hold +5.3 ps (func, fast)
    scan_shift_top_tb: passed (chains of 18,468 to 18,479, 256 bits each)
    bist_netlist_tb: passed (72 of 72 macros)
    check_clocks: taps 708.3 to 718.0 ps at SS, spread 9.7 ps
    check_holdbuf: top 6.30%, slice 1.99%
    check_slvt: top 6.92%, slice 4.54%

The flow reads the top's worst functional setup path at 0.0 ps at SS, as do
the flat runs, so it carries no margin. The sign-off run on this build is
run 09.
