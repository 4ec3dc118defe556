# Bazaruto-AEC, release 1.2

Bazaruto-AEC is the SoC's acoustic echo canceller. It takes subband samples
of eight microphones and a stereo loudspeaker pair (32 complex bands, one frame
every 2 ms), decorrelates the two loudspeaker references with a slow phase
rotation per band, and removes their echo from every microphone band with a
fourth-order affine projection filter, 48 taps per band and reference, solved
by dichotomous coordinate descent. It is built in ASAP7 at 800 MHz as a top
level, `aec_top`, holding eight copies of one hardened partition, `aec_slice`,
with nine SRAM macros each (72 in all).

![routed top of release 1.2 (run 12)](runs/img/12-aec_top-routed.png)

Release 1.2 is the design of commit `32f25b1`, taken from a fresh clone
with an empty `build/` through `make signoff`, a commit of the run's record
(`runs/signoff.csv`, commit `f67ce80`), `make handoff` from that clean
tree and a release run of the sign-off command at each level (run 12,
`runs/12-release.rst`). The commits after it add only this README, the run
records, `runs/signoff.csv` and the notes that carry the run's figures. Tag
`v1.2` marks the last of them, and tag `v1.1` still marks release 1.1.

| level | whole sign-off | release run |
|---|---|---|
| `aec_slice` | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks |
| `aec_top` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |

Both levels are signed off: each passes its whole sign-off, the lock
included, and its release run, and `signoff/pending` is empty. The sign-off's
own limits (DRC windows, the drop check's load model, the SRAM estimates) are
listed in the integration notes, section Limits of the sign-off.

Since release 1.1 every held register bank of the slice of 4 bits or more
sits behind its own clock gate instead of a hold multiplexer (138 gates a
slice, 7 before), because ASAP7 has no enable flop (specification, sections
Bank clock gates and Size; run 12, `runs/12-bank-gates.rst`). The slice's
synthesized cells fell by 12.6% and its logic power by 29% at BIST and 30%
on the sustained workload. Every testbench run gives the same log as
release 1.1's, and `make equiv-release-slice` proves the synthesized slice
against release 1.1's RTL. The outlines shrank with the slice at 53%.

## Targets and results

Every figure is from run 12 at commit `32f25b1`, from the sign-off
reports unless a project check (`make checks`) or the testbench ("bench") is
named. Release 1.1's figure (run 11) follows in parentheses where it moved.

| target | limit | measured |
|---|---|---|
| core_clk setup at SS | slack >= 0 at 1.25 ns | slice +43.4 ps (+34.4), top +24.1 ps (+18.6) |
| hold at FF | slack >= 0 | slice +8.6 ps (+5.9), top +7.4 ps (+8.1) |
| port skew at SS, core_clk | 62.5 ps | slice 29.4 ps, top 46.4 ps (59.8) |
| flat timing across the hierarchy (check) | slack >= 0, every mode, SS and FF | setup +22.6 ps (SS), hold +7.4 ps (FF) (+18.6, +5.3) |
| frame period, back-to-back input (bench) | 20,000 cycles | 16,168 |
| frame latency, every frame of every bench run | 20,000 cycles | at most 19,984 (mic_lead run), the derived worst case |
| size, slice | estimate 26,000 cells, locked ceiling 52,000 | 35,643 synthesized (40,805), 41,138 routed (45,634) |
| size, top | estimate 16,000 cells, locked ceiling 32,000 | 15,897 synthesized, 38,843 routed (35,591) |
| size, all levels | estimate 224,000 cells | 300,991 logic cells (341,727) |
| clock gates, slice | clock gating throughout | 138, of which 131 on held banks (7) |
| slice outline | 33,265 um2 | 311.04 x 103.68 um (32,249 um2), 53.1% routed |
| die outline | 334,120 um2 | 1396.44 x 232.74 um (325,007 um2) |
| SLVT share (check) | at most 25% | slice 5.78% (4.54%), top 7.77% (10.17%) |
| hold buffers (check) | under 10% of cell area | slice 3.45% (1.99%), top 8.03% (7.52%) |
| slice clock taps at the top (check) | within 20 ps at SS | 5.9 ps (7.3) |
| static drop, slice | 0.8% | 0.35% VDD, 0.40% VSS at BIST power (0.49%) |
| static drop, top | 1.6% | 1.14% VDD, 0.95% VSS (0.98%, 1.18%); 0.275% and 0.356% with slice current spread (check) |
| static drop, both levels at 1.25 times power | 3% | 1.86% VDD, 1.69% VSS (1.84%, 2.09%) |
| power, BIST workload, all macros active | none | slice 40.24 mW (41.16), top 326.6 mW (334.1) |
| power, sustained workload (`make power-workload`) | none | slice 40.99 mW (42.25), top 332.6 mW (342.8) |
| scan chains (check) | 4 a level, within 5% of the mean | slice 2,099 to 2,100; top 18,469 to 18,479 through the slices |
| memory BIST (check) | every macro passes | 72 of 72 on the routed netlists, playing `doc/aec_bist.svf` |
| mutants, main bench alone | 85% of 30, 70% of 20 in control | slice 26 of 30, 20 of 20; top 26 of 30, 19 of 20; 28 of 30 at both levels with the watch benches (project checks, section Mutants) |
| DRC and LVS (sign-off) | no judged marker, no short or open | both levels pass |

## Status

Closed:

- specification, interface, review table (R1 to R11, S1 to S16, G1 to G6),
  bit-exact model and its checks
- RTL of both levels, frozen at `710a997` with two later changes in the top
  (S8, S14) and the slice's bank clock gates (release 1.2, G1 to G6), each
  with its reason; the gates proved against release 1.1's slice RTL
- the top-level testbench (12 runs, locked) with a per-frame latency check in
  every run, the derived worst frame built and measured, and a faulty macro
  read through the TAP; watch benches for mutant survivors; unit tests,
  four-state runs with the power-up reset rule, and coverage
- the held-register count, the clock gate checks (enable timing in every
  mode, test enables, reset through every gate) and the power on the
  sustained workload at both levels
- constraints for the four modes at both levels
- slice and top: SIGNOFF PASS in the whole sign-off and in the release run of each level
- flat timing across the hierarchy, scan shift through every chain and
  memory BIST of the routed netlists pass
- hand-off set (`make handoff`): GDS, LEF, Liberty at three corners, netlists,
  SPEF and the SDC of each mode, with a manifest that records a clean tree;
  scan chain file, BIST SVF and pin order CSV generated from the routed design

Open:

- no sign-off item: `signoff/pending` is empty
- known weaknesses, listed in the design review and the run records: the
  worst frame latency leaves 16 cycles (0.08%); the fakeram macros have no
  layout, typical-only timing views and fixed power figures, so power, drop
  and macro path timing are estimates; five mutant survivors (slice 16 and
  28, top 11, 30 and 108 in control) change nothing at any gate, macro or
  port by reasoning and simulation, not by proof; the testbench takes 67 to
  81 s with 1,104 clock gates in its eight slices, over the sign-off's 40 s
  guidance (review G6); the proof against release 1.1 holds for the
  synthesized slice in one direction, with scan off; the sign-off DRC reads a
  sample of the top's windows; the top grew to 38,843 routed cells, most of
  them hold and repair buffers; the SPEF of each corner is one extraction,
  since the kit has one set of rules; the power-up reset rule is the
  integrator's to keep

## Building and testing

The test command, run by CI:

    make ci

It runs the model checks, the unit testbenches, the sign-off command's lock,
design, bench, coverage and mutant checks at both levels, the slice flow
through placement with its equivalence proof, the early constraint checks,
and the floorplan and scan check with its planted-fault run.

    make signoff SIGNOFF_JOBS=14

builds both levels from a clean checkout to GDS, runs the whole sign-off of
each level (writing its figures to `runs/signoff.csv`) and the project's own
checks (`make checks`, described in the note Project checks). It took
71 minutes in run 12.

    make handoff HANDOFF_RUN=12

writes the hand-off set for chip integration to `build/handoff` from the
final databases, with its manifest (integration notes, section Hand-off
files). Make `build/` a link to a folder outside the checkout before a long
run.

The project needs the installed `signoff` command (the sign-off), Verilator,
OpenROAD and KLayout, Python 3 with NumPy, and the four team tools described in
`tools/README.rst` (synthesis, layout, simulation and equivalence), with the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, constraints note, integration notes, scan with its chain file, BIST with its SVF, pin order with its CSV, project checks |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model, its checks and the case generator |
| `tb/`, `tests/` | top-level testbench, simulation models, unit tests, cases |
| `constraints/` | SDC per level and mode |
| `flow/` | layout scripts per level, the common library and the hand-off scripts |
| `scripts/` | the project's own checks and generators |
| `signoff/`, `designs/` | sign-off configuration and design descriptions |
| `tools/` | everything specific to the team's tools |
| `runs/` | run table and run records |
