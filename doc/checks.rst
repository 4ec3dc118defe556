Project checks
==============

Bazaruto-AEC is signed off one level at a time: the slice on its own, then
the top with the slice's abstract and timing model. The sign-off command
judges each level in this way, so some targets of the specification fall
outside it: the SLVT share and the hold-buffer area at each level, the clock
trunk at the top, timing across the hierarchy, scan shift through every
chain, the memory BIST of the final netlist, the four-state reset and the
comparison of scan shift with BIST power. The scripts in ``scripts/`` measure
these.

Each check has a make target and fails when it cannot run, for example on a
missing file, a crash or a constraint that matches nothing. Each is shown to
fail once on a bad input kept under ``tests/cases/``, with a target
``<check>-bad`` that passes only when the check fails there. ``make checks``
and ``make checks-bad`` run them all. The layout checks are OpenROAD Tcl and
the simulations are plain SystemVerilog benches. ``tools/checks.mk`` names
the layout tool and the simulator that run them. Logs go to
``build/checks/``.

Inputs
------

By default every check reads the routed design of both levels, which is what
sign-off needs. ``SLICE_STAGE`` and ``TOP_STAGE`` name another stage folder
(``place``, ``cts`` or ``clock``), and the simulation targets take netlists by
name (``SCAN_TOP_NETLIST``, ``BIST_TOP_NETLIST`` and so on). A figure taken
before routing uses wires estimated from placement and is an estimate.

================== ==================================== ==========================================
target             limit                                inputs at sign-off
================== ==================================== ==========================================
check-slvt         at most 25% SLVT cells               routed DEF of each level
check-holdbuf      hold buffers under 10% of cell area  routed DEF of each level
check-clocks       top trunk taps within 20 ps at SS    routed DEF and SPEF, each corner
check-flat-timing  no negative setup or hold slack      routed netlists and SPEF of both levels
check-scan-shift   every chain shifts its length        routed netlists
check-bist-netlist all 72 macros pass March C-          routed netlists
check-xreset       no unknown control after reset       synthesized slice netlist
check-shift-power  shift draws less than BIST           routed DEF and SPEF, sign-off power report
================== ==================================== ==========================================

The simulations run in four states from an unknown start, with the kit's
cell models and the project's SRAM models (``tb/models``). The kit ships its
cell models for RVT only. ``scripts/kit_models.py`` writes them at run time
under the LVT and SLVT suffixes as well, into ``build/checks/models``,
together with empty modules for tap, fill and decap cells. ``make
lint-checks`` reads the benches against the RTL in Verilator, so that they
stay readable by the sign-off bench's simulator.

SLVT share
----------

``scripts/check_slvt.tcl`` counts the standard cells of one level in its DEF
and the share whose master ends in ``_SL``. Macros, the hardened slices, tap,
fill and decap cells are not counted, so each level is judged on its own
cells. The limit is at most 25% of cells at each level.

It does not weigh cells by area or leakage.

Hold-buffer area
----------------

``scripts/check_holdbuf.tcl`` finds the hold buffers by the repair's instance
naming. Hold repair names every cell it adds ``hold<N>``, and at both levels
these are BUFx2 and BUFx4 cells. A cell named so that is not a buffer or a
delay cell fails the check, because the naming would then no longer identify
the hold buffers. The figure is their area over the area of all standard
cells of the level (taps, fill and decap left out), and it must stay under
10%. A stage before the clock tree is refused, since hold repair has not run
there.

Buffers that setup or design repair adds, and cells that an ECO adds under
other names, are not counted.

Clocks
------

``scripts/check_clocks.tcl`` loads one corner a session, with the level's
functional constraints behind the built tree. For each clock it reports the
late arrival of the rising edge at every register that the edge triggers:
the least, mean and largest insertion delay and their spread (the skew), each
SRAM clock pin against the register mean, and the timer's worst skew between
related registers. It fails when a register is reached by no clock or has no
propagated arrival.

At the top it also reads the arrival at the eight slices' ``core_clk`` pins.
The trunk taps must match within 20 ps at the slow corner. It notes how far
the top's registers launch from the slices' registers, which sit the slice's
own tree latency (from its timing model) behind the pin.

Registers on the falling edge (the TAP's ``tdo`` stage) are counted but left
out of the figures. The latency inside a slice is the model's, and only flat
timing shows the real one.

Flat timing
-----------

``scripts/check_flat_timing.tcl`` links the top's routed netlist with the
routed slice netlist and reads the top's SPEF and, for each of ``u_slice0``
to ``u_slice7``, the slice's SPEF (``read_spef -path``). It applies the top's
constraints of the mode behind propagated clocks and reports the worst and
total setup and hold slack. Each of the four modes is timed at the slow and
the fast corner, one session each. Any negative slack fails.

Two of the slice's own constraints have no counterpart in the top's, so the
script applies them:

* the 10% derate of the typical-only SRAM views,
* outside shift, the cut of the slice's scan ports. Flat, these ports lie
  between the lockup latch at one slice's chain end and the first scan flop
  of the next slice, which the timer would otherwise time as a functional
  half-cycle path.

Until the top is routed the check fails on its missing netlist and SPEF.
``make flat-timing-preview`` times the top's netlist from the clock stage
(``PREVIEW_STAGE``) on ideal top-level wires with the routed slices. It
prints figures but never passes.

Crosstalk, the slice's port budgets and the timing models themselves are not
judged.

Scan shift
----------

``scripts/scan_chains.py`` traces each chain in the netlist from
``scan_in[i]`` to ``scan_out[i]``: through the scan input of every flop
(SDFH has only QN, so every flop inverts), through lockup latches, buffers and
inverters, and at the top through ``scan_in[i]`` to ``scan_out[i]`` of each
slice. It gives each chain's length and whether it inverts. A chain that
stops, forks or loops fails here.

The bench (``scripts/sim/scan_shift_*_tb.sv``) holds ``scan_en`` and
``test_mode`` high and runs every clock in phase at 10 ns, as the tester does.
It drives 256 pseudo-random bits into each chain and compares ``scan_out``
after exactly the traced length, corrected for the inversion. The output is
read just after the falling edge, when the lockup latch at the chain end is
open. A wrong or unknown bit fails. The TAP's asynchronously reset flops are
outside the chains and stay in reset. The bad input is the slice netlist with
the scan enable of the 100th flop of chain 2 tied low.

Capture, timing and chain balance are not checked here. Balance is the
floorplan check's.

Memory BIST
-----------

``scripts/sim/bist_netlist_tb.sv`` runs the top netlist with the eight slices
and all 72 SRAM models. After reset it waits for the streams to open (the end
of the SRAM clear), reads IDCODE, writes MBIST_CTRL with every macro selected
and START set, and polls MBIST_STATUS through the TAP until BUSY is low and
every DONE bit is high. The run must show BUSY at least once, and all 72 FAIL
bits must be 0. The bad input is a model of fakeram_256x128 with bit 77 of
word 0x5A stuck at 0, under which every coefficient macro must fail.

Timing, BIST under traffic and a TAP reset during a run are left to the
testbench on the RTL.

Four-state reset
----------------

``scripts/sim/xreset_slice_tb.sv`` starts the synthesized slice netlist from
unknown, holds ``core_rst_n`` low for four rising edges with the inputs idle,
and then checks every cycle for 600 cycles that these are known:

* smp_mic_ready, smp_ref_ready, res_avail, res_valid, res_last,
* sts_busy, sts_clear_done, bist_done,
* ce_in and we_in of all nine SRAM macros, through a monitor bound into each
  model.

The SRAM clear must also end within the window. The bad input is a netlist
in which the register behind ``smp_mic_ready`` loads its own output, so that
it never sees reset.

Data outputs and the top are not checked. The TAP with ``tck`` stopped is a
case of the four-state runs on the RTL.

Shift against BIST power
------------------------

The IR-drop check of sign-off takes the power of the BIST run. That holds
only while scan shift draws less, which ``scripts/shift_power.tcl`` and
``scripts/check_shift_power.py`` show.

The shift figure is an estimate. The routed level is loaded with its SPEF and
the shift constraints (every clock at 10 ns) at the typical corner, which is
the corner of the sign-off power check. Every register output and scan input
toggles 0.5 times a cycle (random fill) and 1.0 times (the worst pattern,
0101...), the functional inputs are held, and the timer spreads the activity
through the logic. The SRAMs are left out, because their chip enables are
low in shift. The BIST figure is the level's sign-off power report
(``power_mw`` less ``macro_power_mw``), which must come from a BIST run
(``[power] workload`` in the level's configuration). The check passes when
shift at the worst pattern draws less logic power than BIST. At the top the
slice's shift estimate is counted eight times.

Glitches, the capture cycles of a scan test and the drop itself are not
estimated here.

Results
-------

The figures below come from the builds present when the checks were last
run: the slice routed (``final``), the top placed with its clock tree
(``clock``) and the synthesized netlists. The top is not routed, so flat
timing and every figure of the routed top are still open.

================== ===== =================== ========================================== ======
check              level stage               figure                                     result
================== ===== =================== ========================================== ======
SLVT share         slice final               4.95% of 45,898 cells                      pass
SLVT share         top   clock               3.07% of 24,397 cells                      pass
hold buffers       slice final               1,767 cells, 146.7 um2, 2.07%              pass
hold buffers       top   clock               2,292 cells, 188.7 um2, 4.38%              pass
clocks, SS         slice final               insertion 297 to 326 ps, skew 28.2 ps      pass
clocks, FF         slice final               insertion 157 to 177 ps, skew 20.0 ps      pass
clocks, SS         top   clock (estimate)    slice pins 1,608 to 1,715 ps, 107 ps       fail
flat timing        both  final               top not routed                             fail
scan shift         slice final               4 chains of 2,099 and 2,100                pass
scan shift         top   place, slice final  4 chains of 18,468 to 18,479               pass
memory BIST        top   place, slice final  72 of 72 macros pass                       pass
memory BIST        top   synth, slice synth  72 of 72 macros pass                       pass
four-state reset   slice synth               0 unknown in 600 cycles                    pass
shift power        slice final               shift 13.0 mW worst, 7.0 mW random         fail
================== ===== =================== ========================================== ======

Notes on the failures:

* At the top's clock stage the slice clock pins spread by 107 ps at SS, and
  the top's registers launch about 310 ps ahead of the slices' registers.
  Both are estimates before routing.
* The shift power check fails because the slice's configuration takes its
  power from the functional workload and no sign-off report of a BIST run
  exists. The sign-off power check run alone with the workload
  ``test=bist_midframe`` gave 42.1 mW, of which 38.1 mW are the SRAMs, so
  about 4.0 mW of logic against 12.4 to 13.2 mW of shift at the worst
  pattern. Shift is then the heavier case for the IR-drop check.
* The flat timing preview (clock-stage top, no top parasitics) passes setup
  in every mode at both corners but fails hold between the top's own spine
  stages by up to 248 ps at SS. In shift, hold also fails by up to 725 ps on
  functional paths from cfg_clk registers into core_clk registers, whose
  clocks differ by about 800 ps at the top.

Every bad input failed as expected. The BIST bad input was run on the
synthesized netlists of both levels.
