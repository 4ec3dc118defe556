Project checks
==============

Bazaruto-AEC is signed off one level at a time: the slice on its own, then
the top with the slice's abstract and timing model. The sign-off command
judges each level in this way, so some targets of the specification fall
outside it: the SLVT share and the hold-buffer area at each level, the clock
trunk at the top, timing across the hierarchy, scan shift through every
chain, the memory BIST of the final netlist, the four-state reset, the
comparison of scan shift with BIST power and its drop, and the top's drop with
the slices' current spread as in the chip. The scripts in ``scripts/``
measure these.

Each check has a make target and fails when it cannot run, for example on a
missing file, a crash or a constraint that matches nothing. Each is shown to
fail once on a bad input kept under ``tests/cases/`` or ``tests/bad/``, with a target
``<check>-bad`` that passes only when the check fails there. ``make checks``
and ``make checks-bad`` run them all. The layout checks are OpenROAD Tcl and
the simulations are plain SystemVerilog benches. ``tools/checks.mk`` names
the layout tool and the simulator that run them. Logs go to
``build/checks/``.

Inputs
------

By default every check reads the routed design of both levels, which is what
sign-off needs. ``SLICE_STAGE`` and ``TOP_STAGE`` name another stage folder
(``place`` or ``cts``), and the simulation targets take netlists by
name (``SCAN_TOP_NETLIST``, ``BIST_TOP_NETLIST`` and so on). A figure taken
before routing uses wires estimated from placement and is an estimate.

===================== ==================================== ==========================================
target                limit                                inputs at sign-off
===================== ==================================== ==========================================
check-slvt            at most 25% SLVT cells               routed DEF of each level
check-holdbuf         hold buffers under 10% of cell area  routed DEF of each level
check-clocks          top trunk taps within 20 ps at SS    routed DEF and SPEF, each corner
check-flat-timing     no negative setup or hold slack      routed netlists and SPEF of both levels
check-scan-shift      every chain shifts its length        routed netlists
check-bist-svf        SVF and BIST tables match the RTL    BIST map, RTL, committed SVF
check-bist-netlist    all 72 macros pass March C-          routed netlists, committed SVF
check-xreset          no unknown control after reset       synthesized slice netlist
check-shift-power     shift draws less than BIST           routed DEF and SPEF, sign-off power report
check-bump-sources    feed points match the M9 straps      routed top DEF, committed feed points
check-ir-top          top drop within 1.6%, slices spread  routed top DEF, sign-off power reports
check-scan-chain-file chain file and scan tables current   routed netlists, committed chain file
check-pin-order       pin order and its note current       routed top DEF, committed pin order
check-gates           every gate enable timed and met,     routed slice DEF and SPEF, each mode
                      every test enable on scan_en         and corner
check-gate-reset      reset opens every gate in front of   synthesized slice netlist
                      a synchronously reset flop
===================== ==================================== ==========================================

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

Clock gates
-----------

``scripts/check_gates.tcl`` reads the routed slice one mode and one corner a
session (``make check-gates`` runs func, shift, capture and bist at SS and
FF). It counts the clock gates by unit, measures the tree behind each gate
(the clock arrival at every register and gate behind it, less the arrival at
the gate's own clock pin), and times every gate's enable: setup at SS, hold
at FF. An enable with no timed path fails, as does a gate whose test enable
does not reach ``scan_en`` through buffers and an even number of inverters,
since the chains behind it would then stop in shift. The bad case
(``tests/bad/gates_bad``) cuts one enable and takes another gate off
``scan_en``, and must fail on both.

``scripts/check_gate_reset.py`` (``make check-gate-reset``) reads the
synthesized slice and its cells' Liberty functions. It holds the
synchronized reset asserted, with every other input and every register
unknown, and finds each flop whose D is then known: a flop with a
synchronous reset. Every clock gate in front of one must have its enable
forced to 1, or the flop would take its reset only in the cycles in which
its own enable happens to be high. The bad case removes the reset term of
one gate in a copy of the netlist.

Held registers
--------------

``scripts/held_registers.py`` (``make held-registers``) counts the flops of
a synthesized slice whose D returns the stored value while one net, or two,
is inactive, groups them by that net, and prices the hold multiplexers
against a clock gate (specification, section Size, Held registers). Its bad
inputs are a netlist with an unknown cell, one with a line it cannot read
and one with no flop.

Flat timing
-----------

``scripts/check_flat_timing.tcl`` links the top's routed netlist with the
routed slice netlist and reads the top's SPEF and, for each of ``u_slice0``
to ``u_slice7``, the slice's SPEF (``read_spef -path``). It applies the top's
constraints of the mode behind propagated clocks and reports the worst and
total setup and hold slack. Each of the four modes is timed at the slow and
the fast corner, one session each. Any negative slack fails.

The slice's 10% derate of its typical-only SRAM views has no counterpart in
the top's constraints, so the script applies it. Outside shift the top's
constraints cut the slices' scan pins, which flat are hierarchical pins
between one slice's chain-end lockup latch and the next slice's first scan
flop.

The top's port budgets count from the mean clock arrival at its registers.
Flat, the slices' 67,000 registers would join that mean and move the
reference deep into the slices, which the chip's budgets do not do, so
``scripts/port_reference.tcl`` first loads the routed top with the slices as
hard blocks (their timing views), reads the same mode and corner, and writes
the register that the top's own timing picks for each clock. The flat run
reads a copy of the top's constraints with those pins in place of the mean,
and fails when a pin is missing or names no single pin.

The bad input derates every cell of ``u_slice5`` to three times its delay at
the fast corner, where setup otherwise passes. ``make flat-timing-preview``
times an unrouted top (``PREVIEW_STAGE``, the clock-tree stage by default) on
ideal top-level wires with the routed slices. It prints figures and never
passes.

Crosstalk, the slice's port budgets and the timing models themselves are not
judged.

Scan shift
----------

``scripts/scan_chains.py`` traces each chain in the netlist from
``scan_in[i]`` to ``scan_out[i]``: through the scan input of every flop
(SDFH has only QN, so every flop inverts), through lockup latches, buffers and
inverters, and at the top through ``scan_in[i]`` to ``scan_out[i]`` of each
slice. It gives each chain's length and whether it inverts. A chain that
stops, forks or loops fails here. The traced chains are then compared with the
committed chain file (``doc/scan_chains.txt``) element by element, and a
chain whose order, length, clock or inversion differs from the file fails.

The bench (``scripts/sim/scan_shift_*_tb.sv``) holds ``scan_en`` and
``test_mode`` high and runs every clock in phase at 10 ns, as the tester does.
It drives a pseudo-random bit into each chain every cycle and compares
``scan_out`` for 256 bits after exactly the length that the chain file gives,
corrected for the inversion that it gives. The output is read just after the
falling edge, when the lockup latch at the chain end is open. A wrong or
unknown bit fails. The TAP's asynchronously reset flops are outside the
chains and stay in reset.

The bench also reads the output of every flop that the chain file lists,
through hierarchical names that the tracing script generates for the run. In
each of the last 16 cycles, when every chain is full, flop k of a chain must
hold the bit that was shifted in k cycles before, inverted as the file says.
A flop out of its place in the file fails here even when every length is
right. A chain file that differs from the netlist is simulated all the same,
so that its effect shows in the log, and the check fails on both counts.

There are two bad inputs:

* the slice netlist with the scan enable of the 100th flop of chain 2 tied
  low (``make check-scan-shift-bad``), which must fail to shift,
* the chain file with flops 100 and 101 of the slice's chain 2 swapped
  (``make check-scan-order-bad``), which keeps every length and must fail in
  the comparison with the netlist and on those two flops in the simulation.

Capture, timing and chain balance are not checked here. Balance is the
floorplan check's.

Chain file
----------

``make check-scan-chain-file`` writes the chain file and the chain tables of
the scan description again from the routed netlists in ``build/`` and fails
when either differs from the committed one. ``make scan-chain-file`` writes
both in place. The bad input is the same swapped file as above
(``make check-scan-chain-file-bad``).

Memory BIST
-----------

``scripts/sim/bist_netlist_tb.sv`` runs the top netlist with the eight slices
and all 72 SRAM models, and plays the test sequence that goes to the test
team (``doc/aec_bist.svf``). Before the run, ``scripts/bist_svf.py --check``
confirms that the committed SVF is what the BIST map and the RTL give, and
``scripts/svf_vectors.py`` turns the SVF into one vector a tck cycle. After
reset the bench waits for the streams to open (the end of the SRAM clear) and
then applies the vectors, comparing tdo at every masked bit. It passes with no
mismatch and a BIST run that held the inputs and released them. The sequence
itself is described in the BIST note, section Test sequence.

The bad input is a model of fakeram_256x64 with bit 13 of word 0x2C stuck at
1 in u_hist of slice 3 alone. The run must mismatch at MBIST_STATUS bit 42 of
the status read and nowhere else. ``check-bist-svf-bad`` feeds the generator
a map with u_hist and u_gram swapped and the converter an SVF whose expected
value is wider than its scan, and both must stop with the message their case
names.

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

Register port power-up
----------------------

Release 1.3 changes the register port's reset crossing by an ECO
(specification, section Register port reset crossing). The bench
``eco/tb/aec_powerup_tb.sv`` runs the top from power-up with all three reset
pins low, and each run releases them in its own order with clocks that start
early, late or not at all. Two checkers are bound into the design. The one
in aec_core_regs fails a run when the configuration load select is unknown
while the core is out of reset, or when the core loads or holds a
configuration that the register file never held (the bench keeps the list,
the defaults first and then one entry for each write). The one in
aec_handshake fails a source ready or a destination request that is unknown
out of reset. The outputs (stream valids and readies, reg_ack, reg_rdata when
acknowledged, tdo) must be known from each reset's release, and no BIST run
may start. Every run then reads STATUS and MU, writes a new configuration and
checks that frame 1 loads it.

============================ ===================================================== ========= =======
run                          case                                                  1.2       1.3
============================ ===================================================== ========= =======
core_first_cfg_late          rst_n released after 4 core edges, cfg_clk first      fails     passes
                             rises 6 core cycles later
core_first_cfg_later         the same with cfg_clk 5 periods late                  fails     passes
overlap_core_first           both clocks from 0, rst_n released before cfg_clk's   fails     passes
                             first edge
cfg_first_core_late          core_clk stopped while the cfg domain leaves reset    fails     passes
                             and takes writes
tap_read_core_late           the same with a MBIST_STATUS read before core_clk     fails     passes
ts_request1                  two-state, request flop at 1, core first              fails     passes
ts_request0                  two-state, request flop at 0                          passes    passes
ts_cfg_first_ack1, _ack0     two-state, cfg first, acknowledges at 1 and at 0      passes    passes
overlap_core_first_one       rst_n released just after cfg_clk's first edge        passes    passes
overlap_cfg_first            cfg_rst_n released after one edge of each clock       passes    passes
trst_first/last_tck, _idle   trst_n before or after the others, tck running or     passes    passes
                             stopped
first_cycle_write            a write in the first cfg_clk cycle after cfg_rst_n,   passes    passes
(and _core_first)            core released later or first
============================ ===================================================== ========= =======

``make powerup-release`` passes only when the six runs marked ``fails`` and
``make xcheck-reset-rule-bad`` fail on release 1.2's RTL, each first on a
power-up check, and the others pass. ``make powerup-eco`` passes only when all
17 pass on the patched RTL. ``make xcheck-eco`` runs R5, R8 and r5_early of
the four-state reset bench on the patched RTL, and all three pass, so the old
rule is no longer needed. A run of the fault list that passes on release 1.2
makes ``make powerup-release`` fail, which was seen once with ts_request0
moved into the list.

In four states the simulator takes an ``if`` on an unknown condition as
false, so in cfg_first_core_late release 1.2 keeps its request at 0 and later
loads correct values. The fault shows there only through the handshake
checker. The two-state runs with the acknowledge at 0 and at 1 loaded no wrong
configuration on release 1.2. A MBIST_STATUS read before core_clk has run in
reset returns 81 unknown bits on both releases (interface, Resets), and
tap_read_core_late lets that one read through.

The ECO's four flops are left out of the scan chains, so scan finds none
of their stuck-at faults. ``make powerup-stuck`` wraps the bench in
``eco/tb/eco_stuck_tb.sv``, which holds one flop's output (``meta`` or ``q``
of ``u_cfg_reset_sync`` or ``u_core_reset_sync``) at 0 or at 1 from time 0,
and makes all 17 runs with each of the eight faults. A fault is detected when
a run fails on a bench check, and every run's log must show the fault in
place; the target passes only when all eight are detected.
``make powerup-stuck-bad`` runs the fault-free bench as the one fault, and
passes only when the target then fails with that fault detected by no run
(seen so). This is a fault simulation of the RTL, not of the netlist.

========================= =====================================================
fault                     runs that fail
========================= =====================================================
cfg_meta0, cfg_q0         all 17: the core side stays in reset, and frame 0
                          never starts
core_meta0, core_q0       all 17: the cfg side stays in reset
cfg_meta1, cfg_q1         4: core_first_cfg_late, core_first_cfg_later,
                          overlap_core_first, ts_request1
core_meta1, core_q1       2: cfg_first_core_late, tap_read_core_late
========================= =====================================================

A copy held at 1 leaves its side with release 1.2's behaviour, so only runs
that release the resets out of order find it, each on a handshake check
(source ready or new request unknown out of reset). The figures are those of
run 14 (``runs/14-release13-open.rst``).

ECO checks
----------

``make checks-eco`` runs every check of this document on the ECO's top
(``build/aec_top_eco``, with the ECO's sign-off folder for the power
figures), with the slice again beside it. The scan shift simulation traces the
chains of the ECO's netlist and holds them to ``doc/scan_chains.txt``, and the
memory BIST simulation plays ``doc/aec_bist.svf`` into it.

Top synthesis warnings
----------------------

The top's synthesis log carries two warnings, and both stay there because
the RTL is frozen and neither can act in the chip as it is used. An
assertion stands for each instead. Their log lines are quoted in
``tools/synth-warnings.rst``. The slice's synthesis log has no warning (the
log of the current build was read, not rerun).

* The synthesis warns that three reads in the router (mic_ahead, mic_behind
  and ref_in_reach, indexed by mic_step and ref_step) can pass the end of
  their three entries. The two-bit steps encode three cases of this cycle's
  frame events, and code 3 would need its two events to differ and agree at
  once. The checker ``tb/aec_router_step_check.sv`` is bound into the router
  and stops a run when either step reads 3 after a reset. ``make bench``
  builds it in, and all 12 runs pass. A scratch copy of the router in which
  mic_step loses its ``!ref_frame_start`` term reaches 3 in the workload run
  at 449 ns, and the checker stops the run there.
* The synthesis warns that in runs from power-up the slices' configuration
  can be unknown where the RTL has a value, because the load select of the
  core's shadow configuration comes from the acknowledge of the
  configuration handshake, which copies a synchronizer without reset. This
  is the power-up window of review finding S15, closed in release 1.2 by the
  power-up reset rule (interface, section Resets) and in release 1.3 by the
  ECO (section Register port power-up above). The ECO's synthesis gives
  the same warning, because it judges the netlist before any reset, when
  the acknowledge is still unknown. The ECO holds the acknowledge in reset
  until both domains have left theirs, which the power-up runs check. The four-state bench binds a check into
  aec_core_regs that fails the run when the load select (frame start, or
  configuration valid while the core is not yet running) is unknown with
  the core out of reset. R5 keeps the rule and R8 releases cfg_rst_n first,
  and both pass. ``make xcheck-reset-rule-bad`` runs R5 with rst_n released
  after four core edges and cfg_clk started only then, and passes only when
  the run fails on that check. It fails at core cycles 7 to 11.

The router's checker is not part of the sign-off bench. The sign-off design
check refuses a bench that reaches inside the design, and with the checker
in its file list it failed on that item alone while all 12 runs passed.

Frame latency
-------------

Every testbench run checks each output frame against the specification's
20,000 core_clk cycles. A frame's latency runs from its last input word
(microphone or reference, whichever ends later) to the last word of its
mic_out, less the cycles in which the bench held mic_out with a word waiting,
because the partition cannot make those up. The specification's rule
(section Frame latency) also leaves out the cycles after the last input in
which ref_out is held with a word waiting; the bench counts them, so its
figure is never below the rule's. A late frame fails the run with
its number and latency, and every run prints its worst frame at the end. The
workload's ``frame_latency_cycles`` figure keeps the plain difference; its
mic_out is always ready, so the two agree there.

The RTL is frozen, so the workload run also requires its frame period and
latency to equal the recorded 16,168 and 19,344 cycles, and the mic_lead run
requires the derived worst frame that it builds to take exactly 19,984.

The bad input (``tests/cases/latency_bad``) is the rounding run with the
limit lowered to 19,000 cycles by ``+frame_limit``, which can only lower it.
``bench-latency-bad`` passes only when that run fails on a frame's latency.

Shift against BIST power
------------------------

The IR-drop check of sign-off takes the power of the BIST run.
``scripts/shift_power.tcl`` and ``scripts/check_shift_power.py`` show whether
scan shift draws more, and judge the drop of the heavier case.

The shift figure is an estimate. The routed level is loaded with its SPEF and
the shift constraints (every clock at 10 ns) at the typical corner, which is
the corner of the sign-off power check. Every register output and scan input
toggles 0.5 times a cycle (random fill) and 1.0 times (the worst pattern,
0101...), the functional inputs are held, and the timer spreads the activity
through the logic. The SRAMs draw only what their views give with the chip
enables low. The BIST figure is the level's sign-off power report, which must
come from a BIST run (``[power] workload`` in the level's configuration).

In the slice, shift at the worst pattern draws more logic power than BIST,
although BIST draws more in all once its SRAMs count. The estimate then also
runs the drop solver on the slice at the worst pattern, fed over its M6
supply pins as sign-off feeds it, and each rail must stay within the slice's
limit (0.8%). At the top the slices' SRAMs dominate, so the totals are
compared there (the slice's shift estimate counted eight times) and BIST must
draw more; the top's drop at BIST power is then the case that counts. The bad
input is a configuration whose drop limit (0.05%) the slice's shift drop
cannot meet.

Glitches and the capture cycles of a scan test are not estimated here.

Top drop with spread slice current
----------------------------------

The sign-off drop check draws a hardened block's whole current from one
node on each of its supply pins, all at the block's centre. For a slice that
is 59 mA from 19 nodes in one column, which a slice with its cells spread
over its area does not do. ``scripts/ir_top_spread.tcl`` gives a second
figure beside it: it runs the same solver on the routed top with the kit's
sheet and via resistances, the top's own cells at the power of its sign-off
BIST run, the bumps of ``signoff/aec_top.power.toml`` as the only sources, and
each slice's recorded power (``runs/signoff.csv``) spread evenly over load
cells at the vias between the top's M7 straps and the slice's M6 pins of that
rail. Each rail must stay within the top's limit (1.6%). The slice's own drop
is the slice's sign-off check. The bad input feeds each rail from a single
bump in the die's corner.

Top drop by layer
-----------------

``scripts/ir_split.py`` (``make ir-split``) splits the drop at each slice by
layer, with the slices loaded as the sign-off drop check loads them. With the
supplies and the loads fixed, every drop scales with all resistances at once,
so a layer's share is its resistance times the drop's slope against it. The
script takes each slope from a run of ``scripts/ir_split.tcl`` with that
layer 1% more resistive, and fails when the shares at the worst slice do not
add up to its drop within 3%. A run on the run 10 top read u_slice0 at
31.487 mV against the sign-off check's 31.511 mV. The bad input is a DEF
that is not there (``make ir-split-bad``).

Supply feed points
------------------

The top's drop check is fed where the chip's bumps land. Each rail has its
bumps on a 50 um grid, VDD and VSS alternate along each row half a pitch
apart, and each bump lands a 16 um pad on every M9 strap of its rail that
lies wholly under it, given as five feed points along each such strap. The
first VDD column is at x = 9.36 um and the first VSS column 25 um east of it.
``scripts/bump_sources.py`` writes the points from the routed DEF's M9 straps
and supply pin shapes into ``signoff/aec_top.power.toml``, which the top's
configuration includes. ``check-bump-sources`` writes them again and fails
when the committed file differs, so a new floorplan cannot leave stale feed
points. The bad input is the committed file with one point moved.

Pin order
---------

``scripts/pin_order.py`` writes every signal pin of the routed top into
``doc/pin_order.csv`` (edge, layer, centre and index along its edge) and the
pin order note from the same rows (``make pin-order``). The top's floorplan
check (``make check-floorplan-top``) compares the placed pins with the
committed file and fails on a pin that is missing, extra, or on another edge,
layer, index or place than the file gives, by more than 0.6 nm.
``make check-pin-order`` writes both files again from the routed DEF and fails
when either differs from what is committed. The bad input of both is the
committed file with ``mic_in_data[5]`` moved 10 um east
(``make check-floorplan-top-bad`` and ``make check-pin-order-bad``).

Top size
--------

``scripts/size_classes.tcl`` (``make size-top``) sorts every cell of the
routed top into one class by the instance name and master that the flow gives
it, with its floorplan region and the route that each repeater serves, and
writes ``build/checks/size_top/classes.txt``. It has no limit and is not part
of ``make checks``, but it fails on a cell that fits no class or more than
one. The bad input is the routed database with one hold buffer renamed
(``make size-top-bad``). The classes and their figures for run 10 are in the
specification, section Size.

Mutants
-------

The sign-off mutants check runs the main testbench on mutants drawn from the
RTL, 30 over all modules and 20 more in control logic, and needs 26 and 14 of
them caught. The slice's mutants are placed in slice 0 of the top's bench, so
both levels are judged at the top's ports. Extra benches count outside a
release: the top's BIST fault bench (``tb/aec_bist_fault_tb.sv``), and a
watch bench at each level (``tb/aec_slice_watch_tb.sv``,
``tb/aec_top_watch_tb.sv``) that runs the locked testbench unchanged with
checks bound on the clock gate cells and the history macros. Those are the
only scopes that the check's flattened mutant netlist keeps, so a check on
any other internal signal cannot run there.

===== ======= ================ ================ ============ =============
level draw    main bench alone with the watch   survivors    also replaced
                               benches          left
===== ======= ================ ================ ============ =============
slice all     26 of 30 (87%)   28 of 30 (93%)   16, 28       1 set aside
slice control 20 of 20 (100%)  20 of 20         none
top   all     26 of 30 (87%)   28 of 30 (93%)   11, 30       1 equivalent
top   control 19 of 20 (95%)   19 of 20         108
===== ======= ================ ================ ============ =============

These figures come from ``signoff run ... --only mutants`` at both levels on
the RTL of run 12. The bank clock gates moved the draw, so the numbers are
not release 1.1's.

The watch benches catch four survivors of the main bench, each with a rule
of the design, not a copy of the mutated expression:

* Slice 9, ``u_hist.chip_enable`` with its request term stuck at 1: the
  history macro may be enabled only while the clock of one of its users
  runs (input capture, filter lane, update lane, or the BIST engine with the
  SRAM clear).
* Slice 27, the filter lane's drain gate without its TAPS term: after the
  last tap step of a filter phase, the drain clock runs for at least 8
  cycles before the phase ends.
* Top 7, ``u_merge.u_fifo.g_row[29].u_gate.reset`` stuck at 0: every row of
  the output FIFO is loaded at each core edge while reset is asserted.
* Top 9, the solver loader's eps word gate opened on every refused read
  (``eps_granted`` stuck at 1): the counter steps exactly 17 times in a load,
  once to clear and once a word. The check is close to the enable itself.
  No bench run shows the mutant elsewhere, because every refused stretch of
  the error SRAM is 32 cycles, two whole turns of the 16-word counter.

No gate, macro or port shows the five that are left, so we argue them here:

* Slice 16, the ring address of ``u_solver.halted``, and top 108 (control),
  the flag's clear held on. A context halts when no k' meets the compare,
  and then neither its residual nor its k changes, so the same compare fails
  at every later visit (specification, section DCD solver, step b): the flag
  is redundant. The slice watch bench also checks that a context carries the
  mark exactly when it has failed a compare since launch, which catches
  slice 16 on the RTL, but its check is bound in the solver and so is absent
  from the mutant runs.
* Slice 28, ``tag[i][11]`` left out of ``u_update.pipeline_busy``. The OR is
  read only in DRAIN, which begins eight cycles after the last word enters
  the pipeline, and stages 1 to 7 were empty in every DRAIN cycle of the 12
  runs.
* Top 11, the reset value of ``u_core_regs.ctl_mu_shift`` (0 instead of 1).
  The first configuration copy after a core reset replaces every shadow
  field before any frame starts: the wrong value stood for 21 to 28 cycles a
  run, and no frame started and slice 0 loaded no MU_SHIFT in that window.
* Top 30, ``u_port_reset.stage1_n`` stuck at 1. The port reset is released
  one edge early, but only gates ``mic_in_ready`` and ``ref_in_ready`` with
  each input's ready register, which the core reset clears.

Each argument was also run in simulation: the main bench's twelve runs and
the BIST fault runs pass with each of these mutants, and the scratch checks
that measured the figures above were not kept.

Results
-------

The figures below come from run 13, the clean run of release 1.3: the routed
slice and the ECO's routed top (``final``), checked by ``make checks-eco``
in ``make signoff`` (``runs/13-eco.rst`` has them with run 12's beside
them). ``make checks`` on release 1.2's top, rebuilt in the same run with a
DEF identical to run 12's, gave run 12's figures again (SLVT 7.77% of 38,843
cells, hold buffers 8.03%, flat setup +22.6 ps).

================== ===== ========================================================== ======
check              level figure                                                     result
================== ===== ========================================================== ======
SLVT share         slice 5.78% of 41,138 cells                                      pass
SLVT share         top   7.76% of 38,855 cells                                      pass
hold buffers       slice 2,779 cells, 230.1 um2, 3.45%                              pass
hold buffers       top   5,243 cells, 445.4 um2, 8.02%                              pass
clocks, SS         slice insertion 302.2 to 385.7 ps, skew 83.5 ps                  pass
clocks, FF         slice insertion 159.7 to 210.1 ps, skew 50.4 ps                  pass
clocks, SS         top   slice clock pins 752.9 to 758.9 ps, spread 5.9 ps          pass
clock gates        slice 138 gates, enable setup +439.5 ps (SS), hold +50.0 ps      pass
                         (FF), every mode; every test enable on scan_en
gate reset         slice 457 reset-driven flops, 24 gates forced open by reset      pass
flat timing        both  worst setup +22.8 ps (SS), worst hold +7.4 ps (FF), every  pass
                         mode
scan shift         top   4 chains of 18,469 to 18,479, the chains of release 1.2    pass
memory BIST        top   547 tck cycles, 154 bits compared, 0 wrong                 pass
four-state reset   slice 0 unknown in 600 cycles                                    pass
shift power        slice drop at shift 0.267% (VDD), 0.256% (VSS), limit 0.8%       pass
shift power        top   BIST 326.6 mW against shift 141.5 mW in all                pass
top drop, spread   top   VDD 0.275%, VSS 0.356% (limit 1.6%)                        pass
feed points        top   217 M9 straps a rail, 1,525 VDD and 1,575 VSS points       pass
chain file, pins   both  doc/scan_chains.txt, doc/pin_order.csv match               pass
power-up runs      top   17 of 17 on the patched RTL; 6 fault runs and r5_early     pass
                         fail on release 1.2; the review's limit runs fail
stuck-at runs      top   8 of 8 faults of the ECO's flops detected (run 14)         pass
================== ===== ========================================================== ======

In run 14 ``make -k checks-bad`` and ``make -k checks-bad-eco`` (the same bad
inputs with the ECO's top) both ended with exit 0 on run 13's build: every
check failed on its bad input, and on the item its case names
(``runs/14-release13-open.rst``).

In run 13 ``make checks-eco`` first failed on the chain file alone: the
file's header named the netlists it was written from, which differ between
the two tops, while every chain matched. Run again with that fixed, it
failed on the same kind of line in the pin order file and its note, which
named the DEF. Both generated files now name no build path, and ``make
check-scan-chain-file``, ``make check-pin-order`` and ``make checks-eco``
were run again on the clone's build: passed (exit 0) (``runs/13-eco.rst``).
