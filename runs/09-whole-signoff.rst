Run 09: whole sign-off of both levels
=====================================

Both levels of run 08 went through the whole sign-off command in every mode,
the slice first and then the top on the slice's views. The first whole runs
of the top found six faults, which were fixed in the RTL, the constraints,
the clock script and the configuration before the final runs. Every figure
below is from the sign-off reports unless a project check is named.

Slice
-----

The slice passed its whole run on the 53% layout, and again on each RTL that
followed (the last one is the frozen RTL)::

    PASS  slack        72 of 72 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS aec_slice: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS (ns)
     - 0.0344
   * - hold slack at FF (ns)
     - 0.0059
   * - power, BIST workload (mW)
     - 41.6, of which 38.1 in the SRAMs
   * - static drop
     - 0.49% (limit 0.8%)
   * - clock latency and skew (ns)
     - 0.294, 0.022

The figures are recorded in ``runs/signoff.csv``.

Top, first runs
---------------

The first whole run on the top of run 08 failed these items::

    FAIL  structure    unread_input: reg_addr[0], reg_addr[1], reg_wdata[29..31]
    FAIL  crossings    988 crossings with no [[crossing]] entry
    FAIL  equiv        4 of 776 macro inputs differ: u_slice0/scan_in[0..3]
    FAIL  electrical   slew: scan_lockup_3_slices/CLK 1.742 ns (at most 0.32)
    FAIL  slack        pulse_width: -1.186 ns at scan_lockup_3_slices/CLK
    FAIL  constrained  core_clk to tck: no bound on the paths to
                       u_tap.data_shift[46]/SI and 3 more
    FAIL  gatesim      0 of 24: aec_sram_gram.sv:43 read_write_exclusive in
                       u_slice7
    FAIL  ir           drop/VDD 5.42%, drop/VSS 5.45% (at most 1.6)

* The unread register-port bits are the byte address's low bits and the
  bits above the widest register. They are listed with their reason.
* The crossings had never been listed at the top. Listing them showed one
  real fault: BIST BUSY was decoded from the controller's state and fed the
  TAP's synchronizer directly (review finding S11), so it now leaves a
  register.
* The slices' scan inputs are rewired by scan insertion. They are held at 0
  for the comparisons, since they reach only scan inputs.
* After the scan reorder, segment 3's lockup latch stood far from the leaf
  net that it joined. The clock script now moves each latch to its flop.
* The scan inputs were timed against core_clk while every chain starts with
  the TAP's tck registers. They now count from tck (review finding S13).
* From a random two-state start the far slices' logic runs for a few cycles
  before the staged reset reaches it, and the RTL's assertions fired there.
  They now arm once their reset has been seen (review finding S12).
* The drop check puts each slice's whole current on one grid node. That is
  a fault of the check (pending row ``aec_top:ir``). The project's check
  with the current spread over each slice's 551 vias reads 1.58% (VDD) and
  1.24% (VSS).

The second run, on the rebuilt top, passed slack (84 of 84), electrical,
clocks (38 of 38), crossings (14 of 14), constrained, power and LVS, and
failed only gatesim (the solver's assertion, fixed as above), ir (the tool
row) and the comparisons (a configuration key that names no port). Neither
of the first two runs finished DRC, which takes most of a top run. Both were
stopped to start the final ones.

Top, final run
--------------

The final run (the frozen RTL, the top of run 08's last build with the
fixes above, the BIST fault bench as an extra bench) took 40 minutes at 14
jobs, most of it DRC::

    PASS  slack        84 of 84 items passed
    PASS  crossings    14 of 14 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 5.4084 % (at most 1.6), 37.9 mV at u_slice0
          fail drop/VSS: 4.8203 % (at most 1.6), 33.7 mV at u_slice7
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF OPEN aec_top (not signed off): 28 passed; open: ir

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS (ns)
     - 0.0229
   * - hold slack at FF (ns)
     - 0.0070
   * - power, BIST workload (mW)
     - 337.0, of which 332.2 in the slices' views and SRAMs
   * - clock latency, skew and port skew (ns)
     - 0.888, 0.201, 0.082
   * - clock slew (ps)
     - 39.6
   * - cells in all levels
     - 341,704

The top's mutants pass only with the extra bench. By the main bench alone
the top catches 25 of 30 in the all draw and 18 of 20 in control, which a
release would count. The drop stays open as a tool row (``aec_top:ir``):
the check puts each slice's whole current on the node nearest its centre.
Its figures are recorded in ``runs/signoff.csv``. The layout that this run
signed off is pictured in ``runs/img/09-aec_top-routed.png``.

Project checks
--------------

On the same builds (``make checks``)::

    check_flat_timing: func, shift, capture, bist at slow and fast passed
      worst setup +22.6 ps (func, slow), worst hold +5.3 ps (func, fast)
    check_clocks: taps 708.8 to 714.0 ps at SS, spread 5.3 ps
    scan_shift_top_tb: passed (18,469 to 18,479 flops a chain)
    bist_netlist_tb: passed (72 of 72 macros)
    ir_top_spread: VDD 1.576%, VSS 1.240% (limit 1.6%)
    check_shift_power: slice shift 13.02 mW of logic against BIST 3.44 mW,
      drop at shift 0.211% (VDD) and 0.229% (VSS); top BIST 337.0 mW
      against shift 144.5 mW in all

Not run here: the top's antenna check, which has no rules on ASAP7.
