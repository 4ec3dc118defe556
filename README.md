# Bazaruto-AEC, release 1.0

Bazaruto-AEC is the SoC's acoustic echo canceller. It takes subband samples
of eight microphones and a stereo loudspeaker pair (32 complex bands, one frame
every 2 ms), decorrelates the two loudspeaker references with a slow phase
rotation per band, and removes their echo from every microphone band with a
fourth-order affine projection filter, 48 taps per band and reference, solved
by dichotomous coordinate descent. It is built in ASAP7 at 800 MHz as a top
level, `aec_top`, holding eight copies of one hardened partition, `aec_slice`,
with nine SRAM macros each (72 in all).

![routed top of release 1.0 (run 10)](runs/img/10-aec_top-routed.png)

Release 1.0 is the design of commit `23d2872`, taken from a fresh clone with
an empty `build/` through `make signoff`, `make handoff` and a release run of
the sign-off command at each level (run 10, `runs/10-release.rst`). The
commits after it add only this README, the run records and the notes that
carry the run's figures. Tag `v1.0` marks the last of them.

| level | whole sign-off | release run |
|---|---|---|
| `aec_slice` | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 28 checks |
| `aec_top` | SIGNOFF OPEN, 27 checks pass, open: `ir` | SIGNOFF FAIL, 28 checks pass, failed: `ir` |

The slice is signed off. The top is **not signed off**: every check passes
except the static drop check, which a release run fails because it allows no
open item. The check draws each hardened slice's whole current from one
column of nodes at the slice's centre and reads 4.50% against 1.6%. That
item stays open in `signoff/pending` as a fault of the check, and the
project's own drop check with each slice's current spread over its supply
vias stands in for it (0.750% on VDD, 0.911% on VSS).

## Targets and results

Every figure is from run 10 at commit `23d2872`, from the sign-off reports
unless a project check (`make checks`) or the testbench ("bench") is named.

| target | limit | measured |
|---|---|---|
| core_clk setup at SS | slack >= 0 at 1.25 ns | slice +34.4 ps, top +34.7 ps |
| hold at FF | slack >= 0 | slice +5.9 ps, top +7.0 ps |
| flat timing across the hierarchy (check) | slack >= 0, every mode, SS and FF | setup +26.6 ps, hold +5.3 ps |
| frame period, back-to-back input (bench) | 20,000 cycles | 16,168 |
| frame latency, every frame of every bench run | 20,000 cycles | at most 19,984 (mic_lead run), the derived worst case |
| size, slice | estimate 26,000 cells, locked ceiling 52,000 | 40,805 synthesized, 45,634 routed |
| size, top | estimate 16,000 cells, locked ceiling 32,000 | 15,897 synthesized, 36,587 routed |
| size, all levels | estimate 224,000 cells | 341,727 logic cells |
| slice outline | 33,265 um2 | 315.90 x 105.30 um (33,264 um2), 52.7% routed |
| die outline | 334,120 um2 | 1415.88 x 235.98 um (334,119 um2) |
| SLVT share (check) | at most 25% | slice 4.54%, top 8.68% |
| hold buffers (check) | under 10% of cell area | slice 1.99%, top 7.01% |
| slice clock taps at the top (check) | within 20 ps at SS | 11.2 ps |
| static drop, slice | 0.8% | 0.49% at BIST power |
| static drop, top | 1.6% | 4.50% (open, fault of the check); 0.750% VDD, 0.911% VSS with slice current spread (check) |
| static drop, both levels at 1.25 times power | 3% | 1.55% VDD, 1.75% VSS |
| power, BIST workload, all macros active | none | slice 41.2 mW, top 334.2 mW (macros at their fixed figures) |
| scan chains (check) | 4 a level, within 5% of the mean | slice 2,099 to 2,100; top 18,469 to 18,479 through the slices |
| memory BIST (check) | every macro passes | 72 of 72 on the routed netlists, playing `doc/aec_bist.svf` |
| mutants, main bench alone | 85% of 30, 70% of 20 in control | slice 27 of 30, 20 of 20; top 27 of 30, 19 of 20 (mutants check at commit `df361e3`); no port shows a survivor (project checks, section Mutants) |
| DRC and LVS (sign-off) | no judged marker, no short or open | both levels pass |

## Status

Closed:

- specification, interface, review table (R1 to R11, S1 to S14), bit-exact
  model and its checks
- RTL of both levels, frozen at `710a997` with two later changes in the top
  (IDCODE at Test-Logic-Reset, S8; a microphone frame starts only when every
  slice has room, S14), both with their reason and a test that fails without
  them
- the top-level testbench (12 runs) with a per-frame latency check in every
  run and a faulty macro read through the TAP, unit tests, four-state runs
  and coverage
- constraints for the four modes at both levels
- slice: SIGNOFF PASS in its whole run
- top: every sign-off check but the drop check passes; flat timing across the
  hierarchy, scan shift through every chain and memory BIST of the routed
  netlists pass
- hand-off set (`make handoff`): GDS, LEF, Liberty at three corners, netlists,
  SPEF and the SDC of each mode, with a manifest; scan chain file, BIST SVF
  and pin order CSV generated from the routed design

Open:

- top drop check: a fault of the check (pending row `aec_top:ir`), so the top
  ends SIGNOFF OPEN and its release run fails on that item alone
- known weaknesses, listed in the design review and the run records: the
  worst frame latency, derived and reached by the mic_lead run, leaves 16
  cycles (0.08%); the fakeram macros have no layout, typical-only timing views
  and fixed power figures, so power, drop and macro path timing are
  estimates; mutant survivors that change nothing at any port remain
  (slice 3, top 4); the SPEF of each corner is one extraction, since the kit
  has one set of rules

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
checks (`make checks`, described in the note Project checks). It took 72
minutes in run 10.

    make handoff HANDOFF_RUN=10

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
