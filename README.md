# Bazaruto-AEC, release 1.1

Bazaruto-AEC is the SoC's acoustic echo canceller. It takes subband samples
of eight microphones and a stereo loudspeaker pair (32 complex bands, one frame
every 2 ms), decorrelates the two loudspeaker references with a slow phase
rotation per band, and removes their echo from every microphone band with a
fourth-order affine projection filter, 48 taps per band and reference, solved
by dichotomous coordinate descent. It is built in ASAP7 at 800 MHz as a top
level, `aec_top`, holding eight copies of one hardened partition, `aec_slice`,
with nine SRAM macros each (72 in all).

![routed top of release 1.1 (run 11)](runs/img/11-aec_top-routed.png)

Release 1.1 is the design of commit `4938a62`, taken from a fresh clone
with an empty `build/` through `make signoff`, a commit of the run's record
(`runs/signoff.csv`, commit `8038c6f`), `make handoff` from that clean
tree and a release run of the sign-off command at each level (run 11,
`runs/11-release.rst`). The commits after it add only this README, the run
records, `runs/signoff.csv`, the notes that carry the run's figures and an
option of the layout picture script. Tag `v1.1` marks the last of them.

| level | whole sign-off | release run |
|---|---|---|
| `aec_slice` | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 28 checks |
| `aec_top` | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks |

Both levels are signed off: each passes its whole sign-off and its release
run, and `signoff/pending` is empty. The sign-off's own limits (DRC windows,
the drop check's load model, the SRAM estimates) are listed in the
integration notes, section Limits of the sign-off.

Since release 1.0 the top's power grid was sized from where its drop builds
up (run 11, `runs/11-top-grid.rst`): M8 and M9 are now 2 um straps 1 um
apart and M7 carries a strap pair every 2.16 um, so the sign-off drop check
that failed at 4.50% reads 0.98% (VDD) and 1.18% (VSS) against 1.6%. The
integration notes gained a power-up reset rule (review S15), the testbench
builds and measures the derived worst frame latency, and the hand-off
manifest records whether the tree was clean.

## Targets and results

Every figure is from run 11 at commit `4938a62`, from the sign-off
reports unless a project check (`make checks`) or the testbench ("bench") is
named.

| target | limit | measured |
|---|---|---|
| core_clk setup at SS | slack >= 0 at 1.25 ns | slice +34.4 ps, top +18.6 ps |
| hold at FF | slack >= 0 | slice +5.9 ps, top +8.1 ps |
| flat timing across the hierarchy (check) | slack >= 0, every mode, SS and FF | setup +18.6 ps, hold +5.3 ps |
| frame period, back-to-back input (bench) | 20,000 cycles | 16,168 |
| frame latency, every frame of every bench run | 20,000 cycles | at most 19,984 (mic_lead run), the derived worst case |
| size, slice | estimate 26,000 cells, locked ceiling 52,000 | 40,805 synthesized, 45,634 routed |
| size, top | estimate 16,000 cells, locked ceiling 32,000 | 15,897 synthesized, 35,591 routed |
| size, all levels | estimate 224,000 cells | 341,727 logic cells |
| slice outline | 33,265 um2 | 315.90 x 105.30 um (33,264 um2), 52.7% routed |
| die outline | 334,120 um2 | 1415.88 x 235.98 um (334,119 um2) |
| SLVT share (check) | at most 25% | slice 4.54%, top 10.17% |
| hold buffers (check) | under 10% of cell area | slice 1.99%, top 7.52% |
| slice clock taps at the top (check) | within 20 ps at SS | 7.3 ps |
| static drop, slice | 0.8% | 0.49% at BIST power |
| static drop, top | 1.6% | 0.98% VDD, 1.18% VSS; 0.253% and 0.257% with slice current spread (check) |
| static drop, both levels at 1.25 times power | 3% | 1.84% VDD, 2.09% VSS |
| power, BIST workload, all macros active | none | slice 41.2 mW, top 334.1 mW (macros at their fixed figures) |
| scan chains (check) | 4 a level, within 5% of the mean | slice 2,099 to 2,100; top 18,469 to 18,479 through the slices |
| memory BIST (check) | every macro passes | 72 of 72 on the routed netlists, playing `doc/aec_bist.svf` |
| mutants, main bench alone | 85% of 30, 70% of 20 in control | slice 27 of 30, 20 of 20; top 27 of 30, 19 of 20; no port shows a survivor (project checks, section Mutants) |
| DRC and LVS (sign-off) | no judged marker, no short or open | both levels pass |

## Status

Closed:

- specification, interface, review table (R1 to R11, S1 to S16), bit-exact
  model and its checks
- RTL of both levels, frozen at `710a997` with two later changes in the top
  (IDCODE at Test-Logic-Reset, S8; a microphone frame starts only when every
  slice has room, S14), both with their reason and a test that fails without
  them
- the top-level testbench (12 runs) with a per-frame latency check in every
  run, the derived worst frame built and measured, and a faulty macro read
  through the TAP; unit tests, four-state runs with the power-up reset rule
  and coverage
- the top's two synthesis warnings, each with the check that stands for it
  (project checks, section Top synthesis warnings)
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
  and macro path timing are estimates; seven mutant survivors (slice 12, 16,
  22, top 4, 10, 30 and 100 in control) change nothing at any port by the
  reasoning and simulation in the project checks note, not by proof; the
  sign-off DRC reads 682 of the top's 3,408 windows; with M7 half taken by
  the grid the top's clock tree grew by about 100 ps at SS, which left 18.6 ps
  of setup slack and 59.8 ps of the 62.5 ps port skew limit; the SPEF of each corner
  is one extraction, since the kit has one set of rules; the power-up reset
  rule is the integrator's to keep, since the RTL has no reset on the
  configuration handshake's request synchronizer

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
90 minutes in run 11.

    make handoff HANDOFF_RUN=11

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
