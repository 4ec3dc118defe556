# Bazaruto-AEC

Bazaruto-AEC is the SoC's acoustic echo canceller. It takes subband samples
of eight microphones and a stereo loudspeaker pair (32 complex bands, one frame
every 2 ms), decorrelates the two loudspeaker references with a slow phase
rotation per band, and removes their echo from every microphone band with a
fourth-order affine projection filter, 48 taps per band and reference, solved
by dichotomous coordinate descent. It is built in ASAP7 at 800 MHz as a top
level, `aec_top`, holding eight copies of one hardened partition, `aec_slice`,
with nine SRAM macros each (72 in all).

![routed top, as signed off in run 09](runs/img/09-aec_top-routed.png)

The design is **not signed off**. Both levels are routed to GDS and have had
a whole sign-off run in every mode (run 09): `aec_slice` ends SIGNOFF PASS,
`aec_top` ends SIGNOFF OPEN, with only its drop check open on a fault of
the check (see Status). What is closed and what is open is listed
below and, item by item, in `signoff/pending`.

## Targets and results

Figures are from the runs recorded at commit `4c213d3`; each names the run
that made it (records in `runs/`; "bench" is the workload run of the
testbench).

| target | limit | measured | run |
|---|---|---|---|
| core_clk setup at SS | slack >= 0 at 1.25 ns | slice +34.4 ps; top +22.9 ps (sign-off) | 09 |
| hold at FF | slack >= 0 | slice +5.9 ps; top +7.0 ps (sign-off) | 09 |
| flat timing across the hierarchy | slack >= 0, every mode, SS and FF | setup +22.6 ps, hold +5.3 ps | 09 |
| frame period, back-to-back input | 20,000 cycles | 16,168 | bench |
| frame latency | 20,000 cycles | 19,344 | bench |
| slice size (LANES 1) | planned 26,000 cells | 45,634 routed | 08 |
| top size | planned 16,000 cells | 36,697 routed, hold buffers included | 08 |
| slice outline and utilization | 3:1, 53% | 315.90 x 105.30 um, 52.7% | 08 |
| die outline | 6:1 | 1415.88 x 235.98 um | 08 |
| SLVT share | at most 25% | slice 4.54%, top 8.45% | 09 |
| hold buffers | under 10% of cell area | slice 1.99%, top 6.63% | 09 |
| slice clock taps at the top | matched within 20 ps at SS | 5.3 ps | 09 |
| static IR drop, slice | 0.8% | 0.49% at BIST power (sign-off); 0.23% at shift power | 09 |
| static IR drop, top | 1.6% | sign-off 5.41% (tool row, run 09); 0.76% (VDD) and 0.92% (VSS) with slice current spread | 10 |
| scan chains | 4 a level, within 5% of the mean | slice 2,099 to 2,100; top segments 1,677 to 1,679 | 09 |
| memory BIST | every macro passes | 72 of 72 on the routed netlists | 09 |

## Status

Closed:

- specification, interface, review table (R1 to R11, S1 to S13), bit-exact
  model and its checks
- RTL of both levels, frozen (see below); the top-level testbench (12 runs),
  unit tests and four-state runs pass; coverage runs in CI
- constraints for the four modes at both levels
- slice: floorplan at 53%, scan, placement, clock tree, routing, GDS,
  abstract and timing views per corner, and SIGNOFF PASS in its whole run
- top: floorplan on the routed slice, the planned clock structure, routing
  and GDS; flat timing across the hierarchy, scan shift through every chain
  and memory BIST of the routed netlists pass

Open:

- top: its whole run ends SIGNOFF OPEN (28 checks pass, setup +22.9 ps,
  hold +7.0 ps, DRC and LVS clean); the one open item is the drop check
  below, so the top is not signed off
- top, run 10: the top was rebuilt with M8 straps at 21.6 um. Grid, routing
  and slack pass on it (setup +36.3 ps, hold +6.4 ps), and it still needs a
  whole sign-off run
- top drop: the sign-off drop check draws each hardened slice's whole
  current from one node on each of its M6 supply pins, all at the slice's
  centre, and read 5.41% (VDD) and 4.82% (VSS) against 1.6% in run 09
  (pending row `aec_top:ir`, a fault of the check). The project's own run
  with each slice's current spread over its supply vias reads 0.76% (VDD)
  and 0.92% (VSS) on the M8 straps of run 10. The sign-off figure on that
  grid is still to be taken in a whole run of both levels.
- top mutants at a release: the top's mutant bar is met with the BIST fault
  bench (27 of 30 caught in the all draw), but a release counts only the main
  testbench, which catches 25 of 30 (bar 26) because it has no failing macro
- the locked limits give twice the specification's planned cell counts
  (52,000 and 32,000 against 26,000 and 16,000); the size check is held to
  the locked figures (pending row `locked_cells`)
- known weaknesses, listed in the design review and the run records: the TAP
  resets to BYPASS although it has an IDCODE register (S8, as planned), the
  derived worst-case frame latency leaves 16 cycles (0.08%) of margin, the
  fakeram macros have no layout and typical-only timing views, mutant
  survivors that change nothing at any
  port remain, and the four SRAM wrappers and the RTL's reset-armed
  assertions repeat each other nearly line for line

## RTL freeze

The RTL is frozen as it stands at commit `710a997`, after the last
changes that the sign-off runs called for (review findings S11 and S12). The
floorplan at 53% gives a slice of 315.90 x 105.30 um and a die of
1415.88 x 235.98 um (run 08); the specification, section Outlines and RTL
freeze, holds them. From here an RTL change needs a reason from a report, a
review finding or a failing test. The router's rule for the start of a
microphone frame has changed since, for review finding S14.

## Building and testing

The test command, run by CI:

    make ci

It runs the model checks, the unit testbenches, the sign-off command's lock,
design, bench, coverage and mutant checks at both levels, the slice flow
through placement with its equivalence proof, the early constraint checks,
and the floorplan and scan check with its planted-fault run.

    make signoff

builds both levels from a clean checkout to GDS and runs the whole sign-off
of each level and the project's own checks (`make checks`, described in the
note Project checks). Make `build/` a link to a folder outside the checkout
before a long run.

`make handoff HANDOFF_RUN=N` writes the integration set of the final layouts to `build/handoff/` and checks it (see the integration notes, Hand-off files).

The project needs the installed `signoff` command (the sign-off), Verilator,
OpenROAD and KLayout, Python 3 with NumPy, and the four team tools described in
`tools/README.rst` (synthesis, layout, simulation and equivalence), with the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, constraints note, integration notes, scan, BIST, pin order, project checks |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model, its checks and the case generator |
| `tb/`, `tests/` | top-level testbench, simulation models, unit tests, cases |
| `constraints/` | SDC per level and mode |
| `flow/` | layout scripts per level and the common library |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configuration and design descriptions |
| `tools/` | everything specific to the team's tools |
| `runs/` | run table and run records |
