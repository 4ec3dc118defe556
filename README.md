# Bazaruto-AEC, release 1.3

Bazaruto-AEC is the SoC's acoustic echo canceller. It takes subband samples
of eight microphones and a stereo loudspeaker pair (32 complex bands, one frame
every 2 ms), decorrelates the two loudspeaker references with a slow phase
rotation per band, and removes their echo from every microphone band with a
fourth-order affine projection filter, 48 taps per band and reference, solved
by dichotomous coordinate descent. It is built in ASAP7 at 800 MHz as a top
level, `aec_top`, holding eight copies of one hardened partition, `aec_slice`,
with nine SRAM macros each (72 in all).

![routed top of release 1.3, the ECO's top (run 13)](runs/img/13-aec_top_eco-routed.png)

Release 1.3 is release 1.2's slice and top with one functional ECO on the
top: each side of the register port's clock crossings is held in reset while
either domain is in reset, so the configuration port leaves power-up reset in
a known state whichever reset or clock comes first (specification, section
Register port reset crossing; review S15 and E1 to E4). The RTL and scripts
of release 1.2 stay as they were, so make rebuilds its routed top, and the
ECO is a patch of the RTL in `eco/` and a script on that database
(`flow/aec_top_eco/`), with a sign-off configuration of its own
(`signoff/aec_top_eco.toml`). The design is commit `c14a922`, taken from a
fresh clone with an empty `build/` through `make signoff` (slice, release
1.2's top and the ECO's top to GDS, the whole sign-off of each with the lock,
the project's checks on both tops), a commit of the run's record
(`runs/signoff.csv`, commit `59948c7`), `make handoff` from that clean tree
and a release run of each configuration (run 13, `runs/13-eco.rst`). Run 14
(`runs/14-release13-open.rst`) finished on the same clone and build what run
13 left: the release run of release 1.2's top, the bad inputs of the project's
checks, and the ECO's top's workload power. Run 15
(`runs/15-clean-signoff.rst`) took a fresh clone of `cdcbe34` through `make
signoff` again: exit 0, with the same DEFs and figures as run 13 and every
project check passing. Run 16 (`runs/16-interface-figures.rst`) corrected
three statements of the specification and the interface note and stated
more of the ports' behaviour, from the RTL and from scratch measurements; no
design or sign-off input changed. The commits after `c14a922` add
only this README, the run records, `runs/signoff.csv`, the notes that carry
the runs' figures, and checks and make targets that read the built design
(the stuck-at runs of the ECO's flops, `make checks-bad-eco`, `make
power-workload-eco`). Tag `v1.3` marks the notes commit of run 13; `v1.2` and
`v1.1` still mark the earlier releases.

| configuration | whole sign-off | release run |
|---|---|---|
| `aec_slice` | SIGNOFF PASS, 28 checks (runs 13, 15) | SIGNOFF PASS, 29 checks |
| `aec_top` (release 1.2's top, rebuilt) | SIGNOFF PASS, 29 checks (runs 13, 15) | SIGNOFF PASS, 30 checks (run 14, alone; run 13's, beside the other two, was killed out of memory) |
| `aec_top_eco` (release 1.3's top) | SIGNOFF PASS, 30 checks (runs 13, 15) | SIGNOFF PASS, 31 checks |

The slice and the ECO's top, which make up release 1.3, are signed off: each
passes its whole sign-off, the lock included, and its release run, and
`signoff/pending` is empty. Release 1.2's top, rebuilt as the ECO's start,
passed its whole sign-off in run 13 and its release run in run 14, made
alone on run 13's build after the one of run 13 was killed by the kernel for
memory beside the other two. The sign-off's own
limits (DRC windows, the drop check's load model, the SRAM estimates) are
listed in the integration notes, section Limits of the sign-off.

The ECO added 13 cells (four unscanned flip-flops, eight gates and one delay
cell), removed one and rerouted 27 nets, against a target of at most 20 and
40 set before its first layout. The sign-off's `[frozen]` check holds the
ports, pins, pin order, outline, placement, clock tree and every other cell
and connection to release 1.2's routed top, and its equivalence check proves
the ECO's netlist against the resynthesized patched RTL. Six power-up runs
that fail on release 1.2 pass on release 1.3, and the old power-up rule is
replaced by a weaker one: the two resets must overlap at power-up.

## Targets and results

Every figure is from run 13 at commit `c14a922`, from the sign-off
reports unless a project check (`make checks`, `make checks-eco`) or the
testbench ("bench") is named; the rows that name run 14 come from its runs
on run 13's build. The top's figures are the ECO's top, release
1.3's. Release 1.2's figure (run 12) follows in parentheses where it moved.

| target | limit | measured |
|---|---|---|
| core_clk setup at SS | slack >= 0 at 1.25 ns | slice +43.4 ps, top +24.2 ps (+24.1) |
| hold at FF | slack >= 0 | slice +8.6 ps, top +7.4 ps |
| port skew at SS, core_clk | 62.5 ps | slice 29.4 ps, top 46.5 ps (46.4) |
| flat timing across the hierarchy (check) | slack >= 0, every mode, SS and FF | setup +22.8 ps (SS) (+22.6), hold +7.4 ps (FF) |
| frame period, back-to-back input (bench) | 20,000 cycles | 16,168 |
| frame latency, every frame of every bench run | 20,000 cycles from the last input, less the cycles after it in which the neighbor holds mic_out or ref_out with a word waiting | at most 19,984 (mic_lead run), the derived worst case; the bench leaves out only mic_out's held cycles |
| register port at power-up (power-up runs) | known state in any order of resets and clocks | 6 runs that fail on release 1.2 pass, 17 of 17 (the resets must overlap, review E1) |
| stuck-at faults of the ECO's four unscanned flops (`make powerup-stuck`) | none | 8 of 8 found by the power-up runs on the RTL; the four stuck-at-1 faults only by out-of-order resets (run 14) |
| ECO size (sign-off's `[frozen]` figures) | at most 20 cells added and 40 nets rerouted, set before the first layout | 13 added, 1 removed, 27 rerouted, no start cell moved |
| size, slice | estimate 26,000 cells, locked ceiling 52,000 | 35,643 synthesized, 41,138 routed |
| size, top | estimate 16,000 cells, locked ceiling 32,000 | 15,887 synthesized (15,897), 38,855 routed (38,843) |
| size, all levels | estimate 224,000 cells | 300,981 logic cells (300,991) |
| clock gates, slice | clock gating throughout | 138, of which 131 on held banks |
| slice outline | 33,265 um2 | 311.04 x 103.68 um (32,249 um2), 53.1% routed |
| die outline | 334,120 um2 | 1396.44 x 232.74 um (325,007 um2) |
| SLVT share (check) | at most 25% | slice 5.78%, top 7.76% (7.77%) |
| hold buffers (check) | under 10% of cell area | slice 3.45%, top 8.02% (8.03%) |
| slice clock taps at the top (check) | within 20 ps at SS | 5.9 ps |
| static drop, slice | 0.8% | 0.35% VDD, 0.40% VSS at BIST power |
| static drop, top | 1.6% | 1.14% VDD, 0.95% VSS; 0.275% and 0.356% with slice current spread (check) |
| static drop, both levels at 1.25 times power | 3% | 1.86% VDD, 1.69% VSS (run 13's sign-off drops of the slice and the ECO's top, summed and scaled in run 14; the same as run 12) |
| power, BIST workload, all macros active | none | slice 40.24 mW, top 326.6 mW |
| power, sustained workload (`make power-workload`, `make power-workload-eco`) | none | slice 40.99 mW, top 332.63 mW, release 1.2's top 332.63 mW (run 14) |
| scan chains (check) | 4 a level, within 5% of the mean | slice 2,099 to 2,100; top 18,469 to 18,479 through the slices, the same chains as release 1.2 |
| memory BIST (check) | every macro passes | 72 of 72 on the ECO's routed netlist, playing `doc/aec_bist.svf` |
| mutants, main bench alone | 85% of 30, 70% of 20 in control | slice 26 of 30, 20 of 20; top 26 of 30, 19 of 20 (release runs); 28 of 30 at the top with the watch benches (whole run) |
| DRC and LVS (sign-off) | no judged marker, no short or open | all three configurations pass |

## Status

Closed:

- specification, interface, review table (R1 to R11, S1 to S16, G1 to G6,
  E1 to E4), bit-exact model and its checks
- RTL of both levels, frozen at `710a997` with two later changes in the top
  (S8, S14) and the slice's bank clock gates (release 1.2, G1 to G6), each
  with its reason; the gates proved against release 1.1's slice RTL
- review S15: the register port leaves power-up reset in a known state, by
  the ECO of release 1.3 (`eco/rtl.patch`, `flow/aec_top_eco/`), shown by
  the power-up runs on both releases; its own sign-off configuration with
  a `[frozen]` table on release 1.2's routed top passes
- the top-level testbench (12 runs, locked) with a per-frame latency check in
  every run, the derived worst frame built and measured, and a faulty macro
  read through the TAP; watch benches for mutant survivors; unit tests,
  four-state and two-state power-up runs, and coverage
- the held-register count, the clock gate checks (enable timing in every
  mode, test enables, reset through every gate) and the power on the
  sustained workload at both levels
- constraints for the four modes at both levels
- slice, the ECO's top and release 1.2's rebuilt top: SIGNOFF PASS in the
  whole sign-off (run 13) and in the release run (runs 13 and 14)
- every project check fails on its bad input, with either top (`make -k
  checks-bad`, `make -k checks-bad-eco`, run 14)
- flat timing across the hierarchy, scan shift through every chain and
  memory BIST of the routed netlists pass, on both tops
- hand-off set (`make handoff`): GDS, LEF, Liberty at three corners, netlists,
  SPEF and the SDC of each mode, the top's from the ECO's database, with a
  manifest that records a clean tree; scan chain file, BIST SVF and pin order
  CSV generated from the routed design and unchanged by the ECO

Open:

- no sign-off item: `signoff/pending` is empty
- the power-up rule that is left: rst_n and cfg_rst_n must overlap at
  power-up (interface, Resets; review E1), and cfg_rst_n must not fall during
  a register write (E3)
- known weaknesses, listed in the design review and the run records: the
  worst frame latency leaves 16 cycles (0.08%); the fakeram macros have no
  layout, typical-only timing views and fixed power figures, so power, drop
  and macro path timing are estimates; the slice's register skew is 83.5 ps
  against 20.0 ps before its bank gates, with 2,779 hold buffers (review G4,
  open); five mutant survivors (slice 16 and 28, top 11, 30 and 108 in
  control) change nothing at any gate, macro or port by reasoning and
  simulation, not by proof; the testbench takes 60 to 86 s in the sign-off
  with 1,104 clock gates in its eight slices, over its 40 s guidance (review
  G6); the proof against release 1.1 holds for the synthesized slice in one
  direction, with scan off; the ECO's four new flops are not scanned, so
  scan does not test their stuck-at faults: the power-up runs find all eight
  on the RTL, the stuck-at-1 ones only with the resets released out of
  order, and the netlist's faults were not simulated; review E3 has no run; the sign-off DRC reads a sample of
  the top's windows; the SPEF of each corner is one extraction, since the
  kit has one set of rules

## Building and testing

The test command, run by CI:

    make ci

It runs the model checks, the unit testbenches, the sign-off command's lock,
design, bench, coverage and mutant checks at both levels, the ECO's bench on
the patched RTL, the power-up runs on both releases and the stuck-at runs of
the ECO's flops, the slice flow through
placement with its equivalence proof, the early constraint checks, and the
floorplan and scan check with its planted-fault run.

    make signoff SIGNOFF_JOBS=14

builds the slice, release 1.2's top and the ECO's top from a clean checkout
to GDS, runs the whole sign-off of each (writing its figures to
`runs/signoff.csv`) and the project's own checks on both tops (`make checks`
and `make checks-eco`, described in the note Project checks). In run 15 it took 152
minutes with `SIGNOFF_JOBS=10` beside CI and ended with exit 0 (run 13's
ended with exit 2 on a build path in the header of two generated files, since
fixed).

    make handoff HANDOFF_RUN=15

writes the hand-off set for chip integration to `build/handoff` from the
final databases, the top's from the ECO's, with its manifest (integration
notes, section Hand-off files). Make `build/` a link to a folder outside the
checkout before a long run.

The project needs the installed `signoff` command (the sign-off), Verilator,
OpenROAD and KLayout, Python 3 with NumPy, and the four team tools described in
`tools/README.rst` (synthesis, layout, simulation and equivalence), with the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, constraints note, integration notes, scan with its chain file, BIST with its SVF, pin order with its CSV, project checks |
| `rtl/` | SystemVerilog, one module per file, as at release 1.2 (release 1.3's top is this with `eco/rtl.patch`) |
| `eco/` | the ECO of release 1.3: the patch of the RTL and its power-up and review benches |
| `model/` | bit-exact reference model, its checks and the case generator |
| `tb/`, `tests/` | top-level testbench, simulation models, unit tests, cases |
| `constraints/` | SDC per level and mode |
| `flow/` | layout scripts per level, the common library and the hand-off scripts |
| `scripts/` | the project's own checks and generators |
| `signoff/`, `designs/` | sign-off configuration and design descriptions |
| `tools/` | everything specific to the team's tools |
| `runs/` | run table and run records |
