# kayagum-reasm

kayagum-reasm is the IPv6 fragment reassembly and extension-header validation block of one 400 Gb/s port group of a
mobile-core security gateway. Fragments enter on a 512-bit AXI4-Stream, six header engines walk their extension-header
chains, a four-way hashed lookup selects one of 256 contexts, a one-cycle merge loop joins fragments into at most four
intervals, and the gather sends each reassembled datagram on a second 512-bit stream. It is one flat block on ASAP7 at
1.35 GHz (SS, 0.63 V, 100 C) with 44 SRAM macros. The specification is in [doc/plan.rst](doc/plan.rst), the port and
register behaviour in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), and what chip integration needs in
[doc/integration.rst](doc/integration.rst).

<img src="doc/images/final.png" width="360" alt="routed layout of final-8">

The picture is final-8, the signed-off layout of `reasm`, as `make doc/images/final.png` writes it from the final stage.

## Status

Two revisions are built from this repository. `reasm` is the frozen design (RTL freeze at d722a51, merged at
959ac26), whose layout final-8 main rebuilds byte for byte from a clean checkout. `reasm_eco` is the ECN revision of the
specification, made as an ECO on final-8's routed database ([doc/eco.rst](doc/eco.rst)).

- **`reasm` is signed off by the sign-off command**: the whole run `signoff-4` with `--record`, on final-8 rebuilt in
  a clean clone of main at daf045e, ended in SIGNOFF PASS with 28 checks passed
  ([runs/signoff-4.txt](runs/signoff-4.txt), [runs/signoff.csv](runs/signoff.csv)). The project's own clock-slew check
  failed on final-8 at three clock pins. main now builds final-9, which is final-8 with one far clock buffer moved by the
  clock-route stage: the clock-slew check passes there (worst 67.0 ps), and sign-off's parasitics, slack and electrical
  checks pass (setup +4.9 ps, hold +3.3 ps). Its clocks check and the whole sign-off have not been run on final-9.
- **`reasm_eco` is not signed off.** Its whole run `whole-eco-1` with `--record`, on the ECO layout eco-6 at bbccab4, ended in
  SIGNOFF FAIL with 17 checks passed and 12 failed ([runs/whole-eco-1.txt](runs/whole-eco-1.txt)), each listed in
  [signoff/pending](signoff/pending). The ECO keeps every frozen instance in place, but adds 238 cells against the
  limit of 150, and six update registers still have their frozen logic, so the ECO netlist fails the proof and the
  gate-level bench on the ECN cases.
- Release 1.0 has not been made.

Every figure below names its run, and each run is recorded in [runs/](runs/README.rst). NUM_ENGINES is 6.

The table gives each target against its measured figure for the frozen design.

| Target | Specification | Measured (`reasm`) | Run |
|---|---|---|---|
| Clock, slow corner | 740.7 ps | met in both modes at every corner; slack 36 of 36 items, setup +5.4 ps, hold +3.6 ps | signoff-4 |
| Setup, hold (final stage's extraction) | at least 0 | +4.9 ps (slow), +3.2 ps (fast) | final-8 |
| Size | about 85,000 cells as placed (first estimate) | 80,151 synthesized, 98,886 placed, 113,510 routed (taps and fill aside); the specification's measured size | signoff-4, final-5 |
| Outline | at most 129,500 um² | 374.814 x 345.060 um, 129,333 um², fixed at RTL freeze | signoff-4 |
| Starting utilisation | 62% | 62.11% at the floorplan, 63.67% routed (sign-off's count) | final-5, signoff-4 |
| SLVT share | at most 28% | 10.54% | project check on final-8 |
| Routing | clean, signals on M1 to M7 | 0 violations, no global-route overflow | signoff-4 |
| Scan | 16 chains within 10% | 16 chains of 1,919 to 1,920, shifted through | project check on final-8 |
| Static IR drop, 40 um bumps | at most 3% | 2.64% (VDD), 2.70% (VSS) | signoff-4 |
| Power, sustained run | (no limit) | 451.7 mW, 362.7 mW of it in the macros | signoff-4 |
| Crossings, LVS, equivalence, RTL match, gate simulation | pass | pass | signoff-4 |
| Port skew at port registers | within 5% of the period (37.0 ps) | 26.7 ps | signoff-4 |
| Slew, capacitance, port buffers | within limits | 13 of 13 | signoff-4 |
| Clock-path slew | at most 75 ps at every tree pin | 0 of 33,658 pins over, worst 67.0 ps (slow), 58.7 ps (fast) | project check on final-9 |
| DRC | no class beyond a stock block's | pass on 266 windows (and on seed 1's draw, drc-1, of final-5) | signoff-4 |
| Ingress stall cycles | 0 | 0 | signoff-4 |
| Egress cycles per buffer beat | at most 1.0 | 0.9666 | signoff-4 |
| Bench, coverage | all pass, 90% | 16 of 16; lines 99.9%, branches 99.6% | signoff-4 |
| Mutants | both bars | 96.7% and 95.0% caught; survivors 17 and 98 cannot change an output (mutants-3) | signoff-4 |
| Hand-off views | both corners, read back | built and read back; setup +9.8 ps, hold +3.2 ps with an ideal clock edge | views-3 |

The ECN revision's figures are given in the table below.

| Target | Limit | Measured (`reasm_eco`) | Run |
|---|---|---|---|
| Cells added by the ECO | at most 150 | 238 (211 in the edit list, the rest timing repair; 35 frozen gates removed) — **open** | eco-6 |
| Frozen instances moved | under 1% (1,136) | 0 moved, 0 resized | eco-6 |
| Macros, clock tree | unchanged | 44 macros, 1,364 clock cells and 1,366 clock nets unchanged | eco-6 |
| New flip-flops | on existing clock leaves and chains, chains within 10% | 25, on leaf nets of the frozen tree; 16 chains of 1,919 to 1,937 | eco-6 |
| Function | equal to the patched RTL | 6 update registers differ in the proof; the gate-level bench fails the ECN cases of three runs — **open** | whole-eco-1 |
| Setup, hold (final stage's extraction) | at least 0 | +4.9 ps (slow), +1.5 ps (fast) | eco-6 |
| Bench with the ECN cases, on the patched RTL | all pass, both throughput goals | 16 of 16; 0 stall cycles, 0.9666 cycles per beat | whole-eco-1 |
| Static drop, DRC, routing, LVS | as `reasm` | DRC, routing and LVS pass; the drop did not run | whole-eco-1 |
| Whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 17 passed; equiv, rtl, gatesim, frozen, parasitics, slack (hold -10.1 ps), power, ir fail, and four timing-audit checks timed out — **open** | whole-eco-1 |

### Open

- Clock-path slew: final-9 passes the project's check (final-9 in runs/), but the ECO layout is still built on
  final-8's database and keeps its three pins over the limit until it is rebuilt on final-9. final-9 has not yet been
  through sign-off's clocks check or a whole sign-off run.
- `reasm_eco`: the ECO builds the patched logic by copying the patched synthesis's gates and reusing frozen gates
  that simulate equal. Sign-off's proof showed that eco-3's netlist was not the patched logic (252 registers). Three
  rounds of fixes (eco-4 to eco-6 in runs/) brought that to six registers of the update, which random patterns never
  show changed, but raised the cells added to 238 against 150. A proof-based match, or a hand-written edit of the
  update's ECN term, is the next step. whole-eco-1 also found the new flip-flops' names written without the escapes of
  their bus index (88 nets without parasitics, power and drop not run) and hold misses on their scan paths. main now
  builds eco-7, which escapes the names: sign-off's parasitics and slack checks pass on it (hold +0.5 ps), and the
  other checks have not been run on it.
- Release 1.0 (`signoff run --release` on both configurations and a clean clone's `make signoff`) has not been made.
- Hold at the fast corner is +3.6 ps (`reasm`), less than the 4 to 6 ps by which flat timing at a chip can read hold
  worse than the block alone ([doc/integration.rst](doc/integration.rst), section 9).

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| macros/ | Simulation models of the five macro types |
| tb/ | Self-checking testbench (`+test=workload` is the sustained run) |
| model/, tests/ | Python reference model, its tests, tests of the project's checks, and generated vector files |
| constraints/ | SDC for the functional and scan-shift modes, and the layout's own |
| flow/ | Floorplan, power grid, placement, scan, clock tree, routing, final-stage, hand-off view and ECO scripts |
| eco/ | The ECN revision's RTL, model and testbench changes as patches on a copy of the frozen tree ([doc/eco.rst](doc/eco.rst)) |
| doc/ | Specification, interface, design review, integration notes and the ECO's plan |
| tools/ | Everything specific to the synthesis, layout, simulation and equivalence tools ([tools/README.rst](tools/README.rst)) |
| scripts/ | The project's own checks, the cycle-match script and the CI driver |
| signoff/ | Sign-off configurations of both revisions, locked limits, bump feed points and the pending list |
| runs/ | Run table and records |

## Use

The project needs the machine's `signoff` command, the tools named in [tools/README.rst](tools/README.rst), Verilator,
OpenROAD, Python 3 with pytest, and OpenROAD-flow-scripts with the ASAP7 platform.

| Command | What it does |
|---|---|
| `make ci` | The test command: in one lane the model tests, `signoff run --only lock,design,bench`, the four-state simulation, coverage and mutants; beside it the flow from synthesis to GDS with the floorplan check, equivalence, the early check, the layout, scan shift, netlist and SLVT checks |
| `make signoff` | Both revisions from a clean checkout to GDS (the frozen layout, then the ECO on it), the project's own checks on each, then the whole `signoff run` of `reasm` and of `reasm_eco` (`SIGNOFF_ARGS=--record` or `--release` passes through) |
| `make function`, `make mutants` | Sign-off's design and bench checks; its coverage and mutant checks |
| `make synth place cts route final` | The flow stage by stage; each starts from the database that the one before saved |
| `make check-floorplan`, `make check-layout` | Utilisation, keep-out, pin sides, macro orientation, layers and chains of the placed or routed design |
| `make checks` | Four-state simulation, scan shift through every chain, SLVT share and clock slew |
| `make early`, `make equivalence` | Sign-off's early check on the placed DEF; the proof of the placed netlist against the RTL |
| `make views [REVISION=reasm_eco]` | The hand-off views of a revision's final layout in build/views/REVISION/ ([doc/integration.rst](doc/integration.rst)) |
| `make views-check` | Each mode's hand-off SDC read back on the hand-off netlist and SPEF in OpenSTA, at both corners |
| `make eco-src`, `make eco-model-test` | The ECN revision's tree in build/eco/src, every eco/ patch applied; its model tests ([doc/eco.rst](doc/eco.rst)) |
| `make eco`, `make eco-check` | The ECN revision as an ECO on the frozen routed database, into build/reasm_eco/final, and its own limits (cells added and moved, macros, clock tree, clock leaves, chains) |
| `make hold-report` | Hold buffers of the final layout by the class of pin that they delay |
| `make eco-lint`, `make eco-synth`, `make eco-registers` | Lint and synthesis of the ECN revision's RTL, and its registers against the frozen synthesis; `signoff/reasm_eco.toml` is its sign-off configuration |
| `python3 scripts/cycle_match.py --base REV` | Compares the working tree with a revision, every output in every cycle of the sustained run |
