# kayagum-reasm

kayagum-reasm is the IPv6 fragment reassembly and extension-header validation block of one 400 Gb/s port group of a
mobile-core security gateway. Fragments enter on a 512-bit AXI4-Stream, six header engines walk their extension-header
chains, a four-way hashed lookup selects one of 256 contexts, a one-cycle merge loop joins fragments into at most four
intervals, and the gather sends each reassembled datagram on a second 512-bit stream. It is one flat block on ASAP7 at
1.35 GHz (SS, 0.63 V, 100 C) with 44 SRAM macros. The specification is in [doc/plan.rst](doc/plan.rst), the port and
register behaviour in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), and what chip integration needs in
[doc/integration.rst](doc/integration.rst).

<img src="doc/images/final.png" width="360" alt="routed layout">

## Status

The full-size design runs from RTL to a routed GDS with 16 scan chains, a clock tree and no routing violation. The
design is **not signed off**. The whole sign-off run `signoff-3` was made with `--record` on layout `final-5`, and
main now builds `final-8`, which keeps final-5's placement and clock tree, sizes up one inverter on the reset
bypasses' select and is routed again; slack, electrical and clocks were run again on final-8. Every figure below names its run, and
each run is recorded in [runs/](runs/README.rst). The open items stand in [signoff/pending](signoff/pending).
NUM_ENGINES is 6. RTL freeze is at d722a51 (the bank-by-bank read merge and the kit-cell reset bypass, merged into
main at 959ac26), and final-8's routed netlist is the one that the ECN revision starts from.

The table gives each target against its measured figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner | 740.7 ps | met in both modes at every corner; slack 36 of 36 items, setup +5.4 ps, hold +3.6 ps | final-8 (signoff-3 on final-5: +4.5 ps, +3.0 ps) |
| Setup, hold (final stage's extraction) | at least 0 | +4.9 ps, +3.2 ps at the fast corner | final-8 |
| Size | about 85,000 cells as placed (first estimate) | 80,195 synthesized, 98,886 placed, 113,510 routed (taps and fill aside); the specification's measured size | final-5 |
| Outline | at most 129,500 um² | 374.814 x 345.060 um, 129,333 um², fixed at RTL freeze | final-5 |
| Starting utilisation | 62% | 62.11% at the floorplan, 64.07% routed | final-5 |
| SLVT share | at most 28% | 10.5% | final-5 |
| Routing | clean, signals on M1 to M7 | 0 violations, no global-route overflow | final-8, signoff-3 |
| Scan | 16 chains within 10% | 16 chains of 1,919 to 1,920, shifted through | final-8 |
| Macro clock lead | about 25 ps | 34.8 ps (slow), 17.4 ps (fast) | final-5 |
| Static IR drop, 40 um bumps | at most 3% | 2.64% (VDD), 2.70% (VSS) | signoff-3 |
| Crossings, LVS, equivalence, RTL match, gate simulation | pass | pass | signoff-3 |
| Port skew at port registers | within 5% of the period (37.0 ps) | 26.7 ps (final-8), 25.6 ps (final-5) | final-8, signoff-3 |
| Slew, capacitance, port buffers | within limits | pass on final-8; final-5 had 4 pins over at the reset bypass select (357 ps against 320) | final-8, signoff-3 |
| Clock-path slew | at most 75 ps at every tree pin | 3 of 33,658 pins over at the slow corner, worst 80.8 ps — **open** | final-8 |
| DRC | no class beyond a stock block's | pass on two draws of 266 windows each (seed 1 and the whole run's), no V6 spacing marker left | drc-1, signoff-3 |
| Ingress stall cycles | 0 | 0 | signoff-3 |
| Egress cycles per buffer beat | at most 1.0 | 0.9666 | signoff-3 |
| Bench, coverage | all pass, 90% | 16 of 16, pass | signoff-3 |
| Mutants | both bars | 93.3% and 95.0% caught; survivors 17 and 98 cannot change an output, 29 (reset bypass select) has no test yet — **open** | signoff-3 |
| Sign-off record | runs/signoff.csv | written by signoff-3 (15 figures) | signoff-3 |
| ECN revision (ECO) | 150 cells, under 1% moved, signed off | 146 cells, none moved, routed clean, setup +4.9 ps, hold +1.6 ps; not signed off — **open** | eco-3 |

### Open

- Clock-path slew: three pins below one leaf net exceed the 75 ps limit at the slow corner by up to 5.8 ps, because the
  net's BUFx24 driver spans 107 and 112 um. Sizing to 65 ps and to 55 ps left them, and a net split met the limit but
  moved the port registers 80 ps, so it was taken back (final-4, final-5, final-6 in runs/).
- The whole run signoff-3 was made on final-5. main builds final-8, which keeps final-5's placement and clock tree,
  sizes up the reset bypasses' select inverter and is routed again; slack, electrical and clocks were run on final-8,
  the other checks were not repeated.
- signoff-3 ended in SIGNOFF FAIL with 25 checks passed. Electrical failed on final-5's reset bypass select, which
  final-8 mends (electrical 13 of 13 there); clocks, drc and record failed only on pending rows that the run showed
  stale, and those rows are gone. A whole run on final-8 has not been made.
- Mutant 29 of signoff-3's draw, new with the restructured RTL, survives: it passes `rst_n` into the `reg_clk`
  domain without its synchronizer on assertion. A bench check that `reg_ack` moves only at `reg_clk` edges did not
  catch it (signoff-3 in runs/), and no test kills it yet.
- ECN revision: the ECO on the routed database (make eco) adds 146 cells on a copy of final-8, moves no frozen cell,
  routes clean and meets setup and hold in the final stage's report (eco-3). No sign-off run of `reasm_eco` has been
  made, and its hand-off views and the release are not built.
- The ECN reviewer's findings are recorded with their fixes in doc/design_review.rst; the changed-register list of
  the ECO rests on reading the RTL change, since the equivalence run that was to confirm it ended undecided.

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
