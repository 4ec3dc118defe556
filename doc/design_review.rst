Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who got only the requirements and the plan. Each finding below is a case
that they worked through the plan and that failed, with the fix now carried in
the specification. A second set of cases (S1 to S6) came from a later reading
of the plan against the requirements; S7 onward were found here, by the bench,
by the project's own checks or by reasoning, as each row says. The last column names the test or run
that covers the finding, and its state at the commit given in the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - The AP update solved (R + delta I) g = eps with e = d - h^H x. A
       floating-point model with mu = 0.5 and complex noise through a fixed
       96-tap path grew the error power from 1.5e-2 to 1.2e14 in 400 frames,
       because the imaginary part of the error grows by (1 + mu) a frame.
     - high
     - Solve against conj(eps), which matches the h^H x convention.
     - ``make model-check`` (R1: 400 frames, error must fall at least 20 dB;
       the variant without the conjugate must diverge): passes, 20.9 dB. The
       RTL matches the model bit for bit in the bench runs; slice 0 alone
       reproduces the 400-frame run exactly (22.7 dB).
   * - R2
     - g was 16 bits with alpha starting at 1. With R = 0, delta = 2^-6 and
       eps = (0.25, 0, 0, 0) the first update sets g_0 = +1, which wraps to -1;
       eight updates reach g_0 = 8.
     - high
     - g is 20 bits (sign, 4 integer, 15 fraction bits) in the solver, its
       contexts and the update lane.
     - Solver unit test ``tests/unit/aec_dcd_solver_tb.sv``: R = 2^-6 I gives
       g_0 = 8.0 and r_0 = 0.125: passes.
   * - R3
     - R_00 sums 96 terms of up to 2 (192) in a format that ends at 64. A 0.6
       tone for 48 frames gave R_00 = 69, and with saturation the window sum
       settled at -6.8 (true 0.01). With a negative diagonal every DCD step
       takes alpha = 1 and h diverges.
     - high
     - Solve at quarter scale, keep the window sum modulo 2^32 so that removal
       cancels addition exactly, and limit delta to 29 bits.
     - ``make model-check`` (R3: stored G_00 equals the direct 96-term sum every
       frame): passes over 3,072 band-frames; bench run ``fullscale`` passes.
       The slice unit test runs 50 frames at LANES 1, 2 and 4 and compares the
       stored Gram words with its own model after every frame, including the
       last two, in which the window removes products: passes.
   * - R4
     - At LANES = 4 a word is read every 2 cycles, and a write-back delay of 10
       puts 140 write-backs a frame on a read of the same single-port macro.
     - high
     - The update lane reads on even cycles and writes back after an odd,
       fixed delay.
     - Slice unit test at LANES 1, 2 and 4, with an assertion in every SRAM
       wrapper that a read and a write never come in one cycle: passes with
       no collision at any LANES.
   * - R5
     - Synchronous reset and clock gates closed by a sequencer that resets to
       idle: flops behind a closed gate never see their reset, so valid and
       write-enable flops stay unknown and can write X into the SRAMs.
     - high
     - Every clock gate ORs its domain's synchronized reset into the enable;
       reset is held for at least four edges.
     - Four-state power-up run (``make xcheck``): no control output unknown
       after reset: passes, and a private four-state run of the whole top
       shows every gated control flop known after reset.
   * - R6
     - Spine stages clocked at the trunk tap launch about 120 ps before the
       slice registers at FF, which would take some 6,800 hold buffers at the
       top against a cap of about 240 um2.
     - high
     - Spine stages and west-column registers hang on a branch delayed by the
       slice's clock-pin-to-register latency from its timing model, at each
       corner.
     - Flat FF hold on spine-to-slice paths before hold repair, and the
       hold-buffer area script at both levels. Open until the top's clock
       tree is signed off; the routed slice takes 2.1% of its cell area in
       hold buffers.
   * - R7
     - With mic_out_ready held low, the slices kept their errors and stopped,
       references were refused, and playback underran 6 to 8 ms later.
     - medium
     - mic_out backpressure never reaches the slices or the reference path; an
       output frame that cannot be delivered is dropped whole and counted in a
       sticky overrun bit.
     - Bench run ``backpressure``: mic_out_ready low for 10 frames; passes.
   * - R8
     - TCK parked at 0 with trst_n low: synchronously reset TAP flops never
       reset, and a power-up 1 in MBIST_CTRL could start March C- and wipe all
       72 macros.
     - medium
     - TAP state, instruction register and MBIST_CTRL update stage reset
       asynchronously by trst_n and stay out of scan; BIST starts only on a 0 to
       1 change seen after the core reset.
     - Four-state run with TCK held at 0 through all three resets
       (``make xcheck``): passes.
   * - R9
     - A core fitted to the first synthesis at exactly 53% reaches 57 to 60%
       after scan, the tree, repair and SRAM hold buffers.
     - medium
     - Size the slice core from the projected routed cell area.
     - Floorplan check script at global placement (CI). The routed slice
       reached 50.1% in run 06 with an allowance of 16% growth and five hold
       buffers an SRAM input; with the measured 6% and two it reaches 52.7%
       (run 08).
   * - R10
     - All 32 solves ran before the update phase, but no memory held the 32
       solutions (4,096 bits).
     - medium
     - Solve and update alternate by group of four systems; the solver holds
       its g until the update lane has used it.
     - First synthesis flop count (solver 2,804 flops, no solution memory);
       bench figure ``frame_cycles`` 16,168 at LANES 1.
   * - R11
     - The decorrelator rotates samples of magnitude up to 1.41; 0.75 - 0.75j
       rotated by +45 degrees gives 1.061, outside the format.
     - medium
     - Saturate each rotated part, send the same word to playback and the
       slices, and set a sticky clip bit.
     - Decorrelator unit test over a full phase sweep (17,412 checks) and
       bench run ``decorr``: pass.

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - A core reset in mid-frame, with the audio subsystem not reset, leaves the
       core counting from the middle of a frame, so microphone and reference
       frames stay mispaired for good.
     - high
     - The interface requires the audio subsystem to restart both streams at
       word 0 of the same frame after rst_n, and says so under Resets.
     - Bench run ``resets``: rst_n at unequal stream positions, both streams
       restarted at word 0: passes.
   * - S2
     - Under mic_out backpressure, slices could disagree on which frame to
       drop and the merger could join bands of different frames.
     - high
     - One keep-or-drop decision per frame, made by the router when the
       frame's first word enters and sent to every slice with the words.
     - Bench run ``backpressure``: every delivered frame equals one expected
       frame, whole: passes.
   * - S3
     - Stream port registers balanced with registers deep in the farthest
       slices carry a clock latency of about 600 ps at SS, which leaves nothing
       of the 650 ps output budget.
     - high
     - Port budgets count from the mean clock arrival at the port registers;
       the stream port registers sit on the early branch near the core_clk pin
       and step to the balanced latency through the spine stages.
     - Top-level clock tree and sign-off port timing (open until the clock
       tree is built).
   * - S4
     - Microphones leading references by two frames filled the sample buffers,
       and the reference word for the same slice could not pass the shared
       ready: both inputs stopped for good.
     - high
     - Each slice has separate microphone and reference readiness, and the
       router never lets waiting microphone words block references.
     - Bench run ``mic_lead``: passes.
   * - S5
     - A BIST start between samples of a frame either destroys held samples or
       never starts.
     - medium
     - Both inputs finish the same frame number, then are held; BIST starts
       when the slices are idle; errors not yet taken by the merger are
       discarded and flagged in STATUS.BIST_DISCARD.
     - Bench run ``bist_midframe``: passes.
   * - S6
     - A release synchronizer on trst_n makes the TAP ignore the first two TCK
       edges, so a Shift-DR entered right after reset is lost.
     - medium
     - TAP state and instruction register reset directly from trst_n; tms high
       while trst_n rises.
     - TAP unit test: a state change on the first TCK edge after trst_n;
       passes.
   * - S7
     - With ADAPT = 0 a slice skipped its solve and update phases and freed a
       frame's buffer as soon as its errors were complete, so under
       back-to-back input frame k + 2 entered while frame k was still being
       pulled, and the keep rule dropped frames with mic_out always ready.
       Found by the bench run ``adapt_off``.
     - medium
     - A frame runs every phase whatever ADAPT is; only the coefficient
       writes are held.
     - Bench run ``adapt_off``: passes.
   * - S8
     - The TAP has an IDCODE register but resets to BYPASS, as the plan asks.
       IEEE 1149.1 loads IDCODE at Test-Logic-Reset in a device that has one,
       so a board test that reads the identification right after reset reads
       a single bypass bit. Found by reasoning.
     - low
     - The instruction register loads IDCODE at trst_n and in
       Test-Logic-Reset; the plan named BYPASS and was wrong there. An RTL
       change after the freeze, with this row as its reason.
     - TAP unit test: after trst_n, after five TMS-high clocks, and on the
       first tck edge, Shift-DR reads 0x1AEC_0001 with no instruction loaded;
       the three checks fail on the old RTL.
   * - S9
     - The slice's timing views were written from its functional constraints,
       whose scan_en case analysis and false paths removed every scan-port
       arc, so the top never timed its chains into and out of the slices.
       Flat timing across the hierarchy found shift hold -137.5 ps at FF from
       the west column's last scan flop (early branch) into slice 0's first
       scan flop (late tap).
     - high
     - The views come from a constraint set that leaves the test straps free
       and applies no mode exception (``constraints/aec_slice/view.sdc``); the
       top cuts the slices' scan pins outside shift; each top segment ends in
       a lockup latch on its launching clock before slice 0.
     - ``make check-flat-timing`` (every mode at SS and FF) and the top's
       sign-off slack in shift mode (runs 08 and 09).
   * - S10
     - The bench's BIST run raised scan_en to show that scan shift holds the
       chip enables low. On the scan-inserted netlists scan_en high shifts
       every chain, so the run failed at gate level and the sign-off power
       run, which takes that run as its workload, could not start. Found by
       the top's sign-off power check.
     - medium
     - The bench never raises scan_en; the slice's memory BIST unit test runs
       BIST with scan_en high (every macro fails), resets, and sees the next
       run pass.
     - ``make unit`` (mbist_fault) and sign-off gatesim and power at both
       levels (run 09).
   * - S11
     - BIST BUSY was decoded from the BIST controller's state (state not
       IDLE) and fed the TAP's two-flop synchronizer directly, so a change
       between two busy states could glitch it low in tck. Found by the
       top's sign-off crossing check.
     - low
     - BUSY leaves a core_clk register, one cycle later, and is listed as a
       synchronizer crossing.
     - Sign-off crossings at the top (run 09); bench run ``bist``.
   * - S12
     - The RTL's assertions (the SRAM wrappers' read-write exclusion, the
       solver's thermometer check, the slice's read spacing and the input's
       pair check) armed as soon as their reset read high. In a two-state
       gate-level run from random state the far slices' reset reads high for
       a few cycles before the staged core reset arrives, with their logic
       still random, and every top gate-level run failed at power-up. Found
       by the top's sign-off gatesim.
     - low
     - Each assertion arms once it has seen its reset (verification code,
       outside synthesis).
     - Sign-off gatesim at the top (run 09).
   * - S13
     - The top's scan inputs were timed against core_clk, while every chain
       starts with the TAP's tck registers, so their cut outside shift read
       as an unbounded core_clk to tck crossing. Found by the top's sign-off
       constrained check.
     - low
     - The scan inputs count from tck.
     - Sign-off constrained and slack at the top (run 09).
   * - S14
     - A microphone frame that ends early is taken at once, because the port
       holds the first five words of a frame without any credit and the last
       word needs only the credit of its own slice. Its padding then waited
       for the later slices, so a one-word frame that arrived while the
       slices held two frames left 35,283 cycles after its last input, over
       the 20,000-cycle limit. Found by the frame latency derivation.
     - high
     - The microphone port takes word 0 of a frame only when every slice has
       room for the frame, so no word or padding waits for a credit after
       the last input. The derived worst case becomes 19,984 cycles. An RTL
       change after the freeze, with this row as its reason.
     - Bench run ``mic_lead``, second part (case ``short_mic``): slice 7
       about 4,000 cycles behind the others, then a one-word microphone
       frame last. It fails on the old RTL (35,283) and passes with the fix
       (19,437). Its third part builds the derived worst case, a one-word
       frame that waits for slice 0, and measures 19,984.
   * - S15
     - The request synchronizer of the configuration handshake, on the
       core_clk side, has no reset. If the core leaves reset at power-up
       before cfg_clk has ticked with cfg_rst_n low, the core's acknowledge
       copies the synchronizer's unknown value, the configuration valid goes
       unknown, and so does the load of the core's shadow configuration
       (ADAPT, MU_SHIFT and DELTA of all eight slices). With a power-up 1 in
       the request flop the core took a random configuration and ran its
       first frame on it. Found from a warning of the top's synthesis, then
       in four-state power-up runs with cfg_clk's first rise delayed to 6 ns
       and 8 ns (unknown load select at 9.375 and 10.625 ns).
     - medium
     - Release 1.2: power-up reset rule, rst_n and cfg_rst_n asserted
       together with both clocks running, each held for four edges of its
       own clock while the other is asserted before either is released
       (interface, Resets). Release 1.3 closes it by an ECO: each side of
       both register handshakes is held in reset while either domain is
       (specification, Register port reset crossing), and the rule is
       dropped.
     - Release 1.2: ``make xcheck`` (R5 keeps the rule, R8) passes, and
       ``make xcheck-reset-rule-bad`` breaks the rule and fails five times,
       at core cycles 7 to 11. Release 1.3: ``make powerup-release`` runs 17
       power-up runs on release 1.2's RTL, and the six fault runs fail on a
       power-up check (with r5_early); ``make powerup-eco`` passes all 17 on
       the patched RTL, and ``make xcheck-eco`` passes R5, R8 and r5_early.
   * - S16
     - The top's power grid used 1.6 um straps at a 21.6 um (M8) and 25 um
       (M9) pitch and M7 pairs every 10.8 um, although M8 and M9 carry no
       signal. The sign-off drop check, which loads each slice at the centre
       column of its M6 pins, read 4.50% (VDD) and 4.36% (VSS) against 1.6%.
       Half of that drop lay in the slices' M6 pins and a third in M8.
       Found by the sign-off drop check (run 10) and split by layer in run 11.
     - high
     - M8 and M9 as 2 um straps 1 um apart, the widest and closest that the
       kit allows for long straps, and M7 pairs every 2.16 um. The die, the
       slices, the pins and the bump plan are unchanged.
     - Sign-off drop check at the top: 0.98% (VDD) and 1.18% (VSS) (run 11,
       ``runs/11-top-grid.rst``).

Bank clock gates
----------------

The change of section Bank clock gates (release 1.2) was given, with the
requirements, to a reviewer who had no part in it, and who worked the cases
below through the plan and the released RTL. G6 was found by the testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - G1
     - In shift, scan_en holds every gate's test enable at 1. OpenSTA then
       passes no clock edge through a unit gate, so a bank gate behind it
       has no clock and its enable no timed path (a two-level netlist gave
       no path with SE at 1, 1,100 ps of slack with SE at 0). A check that
       requires a timed enable in every mode would fail on every bank gate.
     - medium
     - The router's timer, which runs ``make check-gates``, does propagate
       the clock through the gates in shift, and times every enable there
       too. The check also traces every gate's test enable to scan_en
       through buffers and an even number of inverters, which is what shift
       needs.
     - ``make check-gates`` (run 12): 138 gates, every test enable on
       scan_en, every enable timed in all four modes. ``make
       check-gates-bad`` cuts one enable and takes one gate off scan_en,
       and fails on both.
   * - G2
     - About 6,000 hold multiplexers go, so the slice's cells shrink by 6 to
       10% and its utilization at the held outline falls from 52.7% to
       about 51%, at the edge of the floorplan check's 53% within 2 points.
       The plan cited a table of held registers that did not exist.
     - medium
     - The floorplan sizes the core from the synthesized area, so the
       outline follows the smaller slice at 3:1 and 53%, and the top follows
       from its scripts. The table is in section Size, Held registers.
     - Run 12: slice core 308.88 x 101.52 um (from 313.74 x 103.14), 53.1%
       routed; ``make check-floorplan``.
   * - G3
     - A bank with a synchronous reset whose gate has its reset input tied
       low takes its reset only in reset cycles in which its enable happens
       to be high. The BIST fail flags or the solver's busy and done would
       then keep a power-up value. No simulation from zeros shows it, and
       the four-state gate model is optimistic (an unknown enable still
       gives the flop behind it an edge).
     - medium
     - ``make check-gate-reset``: a three-valued simulation of the slice
       netlist with the synchronized reset asserted finds every flop whose
       D is then known, and fails any gate in front of one whose enable is
       not forced to 1.
     - ``make check-gate-reset`` (run 12): 457 reset-driven flops, 24 gates
       forced open by reset, 114 gates with 5,854 flops and no reset behind
       them. ``make check-gate-reset-bad`` removes the reset term of one
       gate and fails on it.
   * - G4
     - A bank gate adds a second gate level (54 to 118 ps at SS for the
       cell alone) and a subtree below it. Unless the tree builder balances
       it, bank flops clock later than the registers around them, and the
       slice's port registers behind bank gates (res_data, bist_fail) could
       break the port skew limit of 62.5 ps.
     - medium
     - Open. The port registers stay behind their gates, and port skew is
       met, but the tree builder does not balance the gated branches: the
       slice's register skew at SS rose from 20.0 ps (run 11) to 83.5 ps
       (run 12), and hold buffers from 1,678 to 2,779. This is the cause to
       take up in later clock-tree work on the slice.
     - Sign-off clocks and slack of the slice (run 12): port skew 29.4 ps
       at SS, clock latency 282.9 to 359.3 ps, register skew 83.5 ps,
       setup +43.4 ps, hold +8.6 ps.
   * - G5
     - A gate enable stuck at 1 on a bank that takes SRAM read data reloads
       the same word while the macro holds its output, so the testbench may
       not see it, and the mutant proof cuts the macros out and cannot
       replace it. Two more survivors would take the slice below the mutant
       bar of 26 of 30.
     - low
     - Run the mutant check before the RTL lands and answer every survivor
       with a better test. The check drew two survivors on new enables:
       slice 27 (the filter lane's drain gate without its TAPS term) and
       top 9 (the solver loader's eps word counter gate opened on every
       refused read). The slice and top watch benches, extra benches that
       run the locked testbench with checks bound on the clock gates and
       the history macro, catch both.
     - Sign-off mutant check (run 12), main bench alone: slice 26 of 30 and
       20 of 20, top 26 of 30 and 19 of 20; with the watch benches 28 of 30
       at both levels. The survivors left change nothing at a gate, macro
       or port (project checks, section Mutants).
   * - G6
     - Every gated clock is a scheduling domain of its own to the testbench's
       simulator. With 1,104 gates in the eight slices, the twelve runs take
       100 s of processor time in ``make bench`` against 18.6 s before, and
       67 to 81 s in the sign-off's bench check, over the 40 s that the
       sign-off asks for, so its gate-level runs and mutants take longer.
       Found by the testbench.
     - low
     - None in the design: the gate model is the kit's, and the bench is
       locked. The sign-off's time grows with it (run record).
     - Sign-off bench check (run 12): all runs pass, 67 to 81 s in all.

Register port reset crossing
----------------------------

The change of section Register port reset crossing (release 1.3, the ECO)
was given, with the requirements, to a reviewer who had no part in it, and
who worked the cases below through the patch, the specification, the
constraints and the ECO's patch list. E4 was found by the ECO's own timing
report.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - The core is reset and released with both clocks running while
       cfg_rst_n has not yet been asserted. The cfg reset synchronizer,
       which powered up released, lets the cfg side run, so the core takes
       the register file's power-up contents and opens its streams on them
       (MU 0, which no write can leave there, in a two-state run). The
       specification's first text, "in any order", allowed this. The same
       holds the other way round for a STATUS read before rst_n is first
       asserted.
     - medium
     - No logic can tell a synchronizer that powered up released from one
       that was reset. The rule that is left: at power-up each reset must
       be asserted before the other is released (interface, Resets), as a
       power-on reset that drives both pins gives.
     - ``make powerup-rule``: core_then_cfg (four states) and
       ts_core_then_cfg (two states) must fail on the patched RTL, and
       overlap and ts_overlap pass. Seen so in CI on run 13's design
       commit.
   * - E2
     - A core reset of the minimum four core_clk edges (5 ns) that falls
       between two cfg_clk edges is never seen by the cfg side's copy, so the
       source is not held and the core takes again the word that the source
       holds, one core cycle after the reset, as in release 1.2. The
       specification said that each side is held while either domain is in
       reset.
     - low
     - None in the design: the word taken is a whole one that the register
       file held, a clear taken again clears a STATUS that the reset has
       already cleared, and the streams open only after the 256-cycle SRAM
       clear. The specification now gives the limit.
     - ``make powerup-rule``: short_core_reset must fail on its check that
       the source was held, and long_core_reset (40 edges) passes with the
       first copy 24 core cycles after the reset.
   * - E3
     - cfg_rst_n falls within the setup window of the cfg_clk edge that
       takes a register write into the source's word. The word can be
       taken in part, the request can toggle, and the core's copy of the
       cfg reset can arrive after the toggle, so the core takes a
       part-written configuration and uses it at frame starts until the
       defaults arrive after the reset. Release 1.2 has the same window.
       Worked by hand, not simulated.
     - low
     - None in the design: the case needs a write cut by its own reset, and
       the defaults replace the word when the reset ends. The interface asks
       that cfg_rst_n not fall during a write, and the specification no
       longer says that a word is never half taken.
     - Not covered by a run. A register of the source's reset in cfg_clk
       would close it in a later change.
   * - E4
     - The copy of the cfg reset in core_clk takes u_cfg_reset's output, a
       path that only shift mode times, with all three clocks in phase. The
       frozen flow never repaired it, and it held by 5.6 ps at the fast
       corner, under the frozen top's worst of 7.4 ps.
     - low
     - The ECO puts a delay cell in front of a new register whose input
       holds by less than 10 ps (one BUFx2).
     - ECO layout report and the ECO's sign-off (run 13).
