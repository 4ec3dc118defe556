Timing constraints
==================

Both levels are constrained in four modes, each in its own file under
``constraints/aec_slice/`` and ``constraints/aec_top/`` (``func.sdc``,
``shift.sdc``, ``capture.sdc``, ``bist.sdc``). A mode file only names its mode
and reads the level's ``common.sdc``, which is arranged by clock and interface
and changes with the mode in a few places. Synthesis and the layout flow read
the functional file, and sign-off reads all four. Times are in ps and
capacitances in fF, the units of the ASAP7 Liberty files.

Clocks and modes
----------------

=========== ======== ========= ========== ========== ==========
mode        scan_en  test_mode core_clk   cfg_clk    tck
=========== ======== ========= ========== ========== ==========
func        0        0         1,250      10,000     20,000
shift       1        1         10,000     10,000     10,000
capture     0        1         1,250      10,000     20,000
bist        0        0         1,250      10,000     20,000
=========== ======== ========= ========== ========== ==========

The slice has core_clk alone. In shift the tester drives the three clocks in
phase, so they are timed as one synchronous group there, and the crossing
bounds below apply only in the other modes. scan_en and test_mode are held by
case analysis in every mode.

Every clock has 40 ps of setup and 10 ps of hold uncertainty. Cell and net
delays are derated by 5% early and late. The SRAM Liberty views are typical
only, so the slice derates the four fakeram cells by 10% each way, and every
timing figure through an SRAM is an estimate.

Top-level port budgets
----------------------

Every budget counts from the mean clock arrival at the level's registers
(``at_mean_arrival`` of the sign-off helper), which is the clock port before
the tree is built. Every input is driven by BUFx2_ASAP7_75t_R and every output
loads 10 fF. Each minimum delay is 0.

=================== ================================================ ========= ======= ========
group               ports                                            clock     input   output
=================== ================================================ ========= ======= ========
audio streams       mic_in_*, ref_in_*, ref_out_*, mic_out_*         core_clk  500     560
register port       reg_*                                            cfg_clk   4,000   4,000
TAP                 tms, tdi, tdo                                    tck       8,000   8,000
scan                scan_in, scan_out                                core_clk  4,000   4,000
=================== ================================================ ========= ======= ========

The scan budget counts in shift. The asynchronous reset pins (rst_n,
cfg_rst_n, trst_n) have no budget and are bounded as described under
Exceptions.

Slice port budgets
------------------

The slice's budgets are ours to choose, because the locked limits give none.
We derive them from the spine, where one register stage per slice column and
direction drives or captures the two facing slices, and from the rule that
every slice port is registered next to its pin. The spine stages are clocked
from a branch balanced against the slices' registers, so both ends of a port
path see the same clock.

At the slow corner an LVT flop has about 85 ps from clock to output, a buffer
about 30 ps and a setup time about 30 ps. The longest spine hop is about half
a slice width plus the spine, some 150 um, which takes about 45 ps on M4 or M5
with one buffer. So a port path needs about:

* inside the slice, 70 ps for an input (buffer, short wire, setup) and 115 ps
  for an output (clock to output, buffer),
* outside it, 170 ps for an input (spine flop, buffer, wire) and 105 ps for an
  output (wire, buffer, setup at the spine stage).

Both sides fit many times over in 1,210 ps (the period less the setup
uncertainty). We give the top 60% of the period, 750 ps, since its side also
carries the wire across the spine and the residual skew between the spine
branch and the slice trees, and flat timing of the whole chip must close on
it. The slice keeps 460 ps for a path that needs at most 115 ps.

In shift the scan chain leaves each slice through a lockup latch that opens on
the falling edge, so scan_out changes about 5,100 ps into the 10,000 ps
cycle. Its outside share must therefore stay under half the period, and we
use 40%, which is the top's scan budget of 4,000 ps.

======= ============================================== ================ ========= ====== ======
group   ports                                          modes            clock     input  output
======= ============================================== ================ ========= ====== ======
spine   core_rst_n, slice_id, smp_*, res_*, ctl_*,     func, capture,   core_clk  750    750
        sts_*, bist_*                                  bist
scan    scan_in, scan_out                              shift            core_clk  4,000  4,000
======= ============================================== ================ ========= ====== ======

Minimum delays are 0 on both sides, and the driver and load are those of the
top. The slice's sign-off configuration must hold the same budgets as its port
limits, with BUFx2_ASAP7_75t_R as driver and 10 fF as load, because the sign-off
command refuses a port delay that no limit names.

Exceptions
----------

Each exception below stands in the common file of its level with its reason
above it.

======== ===================== =================================================== ==================================================
level    modes                 exception                                           reason
======== ===================== =================================================== ==================================================
both     all                   case analysis on scan_en and test_mode              the tester holds both pins for the whole mode
both     shift                 false paths from the functional inputs and to the   every register loads its scan input, so the
                               functional outputs                                  functional pins carry no data
both     func, capture, bist   false paths from scan_in and to scan_out            scan data moves only in shift
top      all                   set_max_delay of one period of the reset clock,     asynchronous pins, released through
                               ``-ignore_clock_latency``, and no hold check, from  aec_reset_sync (rst_n, cfg_rst_n) or with tms
                               rst_n, cfg_rst_n and trst_n                         high (trst_n)
top      func, capture, bist   set_max_delay of one period of the capturing        every crossing goes through aec_sync or a
                               clock, ``-ignore_clock_latency``, and no hold       handshake built on it, and its data must settle
                               check, between core_clk and cfg_clk and between     before the synchronized control lets it in
                               core_clk and tck
======== ===================== =================================================== ==================================================

The reset bounds name the clock that each pin resets (``-to``). Synthesis
timed the bare ``-from`` form as a path of about 20 ps, which cost area on the
reset trees.

The crossing bounds cover these paths of the first synthesis:

============== ========== ==========================================================
from           to         what crosses
============== ========== ==========================================================
cfg_clk        core_clk   request and data of the configuration and STATUS-clear
                          handshakes
core_clk       cfg_clk    their acknowledges, and the STATUS bits into their
                          synchronizer
tck            core_clk   MBIST_CTRL start and macro select into their synchronizers
core_clk       tck        BIST busy and done into their synchronizers, and the FAIL
                          bits held for Capture-DR
============== ========== ==========================================================

No path runs between cfg_clk and tck, so that pair has no constraint.

Caveats
-------

* OpenSTA passes no clock edge through an ICG whose test enable is held at 1,
  so in shift the registers behind clock gates are untimed in the layout flow.
  The sign-off command times them.
* In shift the functional crossings are timed as synchronous paths, hold
  included. Their data pins carry nothing there, so hold buffers on them are
  a small cost with no function.
* Before scan stitching the scan false paths of the slice match no path. The
  early check treats that as a note only once the scan flops are in the
  netlist, so it fails on the bare synthesized slice.
