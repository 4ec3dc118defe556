# Bazaruto-AEC

Bazaruto-AEC is the SoC's acoustic echo canceller. It takes subband samples
of eight microphones and a stereo loudspeaker pair (32 complex bands, one frame
every 2 ms), decorrelates the two loudspeaker references with a slow phase
rotation per band, and removes their echo from every microphone band with a
fourth-order affine projection filter, 48 taps per band and reference, solved
by dichotomous coordinate descent. It is built in ASAP7 at 800 MHz as a top
level, `aec_top`, holding eight copies of one hardened partition, `aec_slice`,
with nine SRAM macros each (72 in all).

![routed slice, run 03](runs/img/03-aec_slice-routed.png)

The design is **not signed off**. Both levels are routed to GDS. The slice's
first whole sign-off run passed 24 checks and failed five (run 05); the top's
current layout has only the layout flow's own timing report (run 07). What is closed and what is open is listed
below and, item by item, in `signoff/pending`.

## Targets and results

Figures are from the runs recorded up to commit `5926c80`, and each names the run that made it
(records in `runs/`; "bench" is the workload run of the testbench at that
commit).

| target | limit | measured | run |
|---|---|---|---|
| core_clk setup at SS | slack >= 0 at 1.25 ns | slice +33.4 ps; top +30.6 ps (sign-off timing) | 06, 07 |
| hold at FF | slack >= 0 | slice +7.6 ps; top +6.2 ps (sign-off timing) | 06, 07 |
| frame period, back-to-back input | 20,000 cycles | 16,168 | bench |
| frame latency | 20,000 cycles | 19,450 | bench |
| slice size (LANES 1) | planned 26,000 cells | 45,726 routed | 06 |
| top size | planned 16,000 cells | 37,571 routed, hold buffers included | 07 |
| slice outline and utilization | 3:1, 53% | 324 x 108 um, 50.1% | 06 |
| SLVT share | at most 25% | slice 5.6%, top 8.0% | 06, 07 |
| hold buffers | under 10% of cell area | slice 2.0%, top 8.0% | 06, 07 |
| slice clock taps at the top | matched within 20 ps at SS | 6.6 ps | 07 |
| static IR drop, slice | 0.8% | 0.45% at 42.3 mW (functional workload) | 05 |
| static IR drop, top | 1.6% | not measured | |
| scan chains | 4 a level, within 5% of the mean | slice 2,099 to 2,100; top segments 1,676 to 1,679 | 06, 07 |
| memory BIST | every macro passes | 72 of 72 in the bench and on the synthesized netlists | bench, check-bist-netlist |

## Status

Closed:

- specification, interface, review table, bit-exact model and its checks
- RTL of both levels; the top-level testbench (12 runs), unit tests and
  four-state runs pass; mutants and coverage pass at both levels
- constraints for the four modes at both levels
- slice: floorplan, scan, placement, clock tree, routing, GDS, abstract and
  timing views per corner; in its whole sign-off run every layout, decks,
  timing, equivalence, crossing and power check passed
- top: floorplan on the routed slice, the planned clock structure, routing
  and GDS

Open:

- slice whole sign-off: gate-level simulation, the register-by-register RTL
  comparison and the record (fixes made, not yet re-run), and utilization
  (50.1% against 53%)
- top mutants at a release: the top's mutant bar is met with the BIST fault
  bench (27 of 30 caught in the all draw), but a release counts only the main
  testbench, which catches 25 of 30 (bar 26) because it has no failing macro
- top: its sign-off slack, electrical and clocks checks pass on the second
  build of run 07 (setup +30.6 ps, hold +6.2 ps); no whole sign-off run yet,
  nor IR drop, flat timing across the hierarchy or the BIST simulation of the
  routed netlists
- IR drop at scan shift power, which the own check shows heavier than BIST
- the locked limits give twice the specification's planned cell counts
  (52,000 and 32,000)

## Building and testing

The test command, run by CI:

    make ci

It runs the model checks, the unit testbenches, the sign-off command's lock,
design, bench and mutant checks at both levels, the slice flow through
placement with its equivalence proof, the early constraint checks, and the
floorplan and scan check with its planted-fault run. `make signoff` builds
both levels from a clean checkout to GDS and runs the whole sign-off.

The project needs the installed `signoff` command (the sign-off), Verilator,
OpenROAD and KLayout, Python 3 with NumPy, and the four team tools described in
`tools/README.rst` (synthesis, layout, simulation and equivalence), with the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Make `build/` a link to
a folder outside the checkout before a long run.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, constraints note, integration notes, scan, BIST, pin order |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model, its checks and the case generator |
| `tb/`, `tests/` | top-level testbench, simulation models, unit tests, cases |
| `constraints/` | SDC per level and mode |
| `flow/` | layout scripts per level and the common library |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configuration and design descriptions |
| `tools/` | everything specific to the team's tools |
| `runs/` | run table and run records |
