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
design is **not signed off**: the whole sign-off run `signoff-2` and its open items are listed below and in
[signoff/pending](signoff/pending). Layout figures come from run `final-2` (layout commit ddd7c30, final stage at
f65e20b) and `final-3` (the same layout with the reset bypass's two input drivers on SLVT, which main builds from 0702e63
on), sign-off figures from `signoff-2` (the whole run, on final-2) and `final-3` (slack and electrical again), and the
bench figures from `signoff-2`; each is recorded in [runs/](runs/README.rst). NUM_ENGINES is 6. RTL freeze is declared
at 6ecacce.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner | 740.7 ps | met; setup +21.3 ps, hold +3.7 ps (fast corner) | signoff-2, final-3 |
| Sign-off timing, both modes | every corner | slack 36 of 36 items pass | signoff-2, final-3 |
| Size, as placed | about 85,000 cells | 77,037 synthesized, 97,838 placed, 113,156 routed (taps and fill aside) — **open** | final-2 |
| Starting utilisation | 62% | 62.05% at the floorplan, 64.11% placed | final-2 |
| SLVT share | at most 28% | 8.4% | final-2 |
| Routing | clean, signals on M1 to M7 | 0 violations, no global-route overflow | final-2 |
| Scan | 16 chains within 10% | 16 chains of 1,919 to 1,920, shifted through | final-2 |
| Macro clock lead | about 25 ps | 34.9 ps (slow), 18.7 ps (fast) | final-2 |
| Static IR drop, 40 um bumps | at most 3% | 2.64% (VDD), 2.70% (VSS), worst at the key tags | signoff-2 |
| Crossings | every crossing listed and built | pass | signoff-2 |
| Ingress stall cycles | 0 | 0 | signoff-2 |
| Egress cycles per buffer beat | at most 1.0 | 0.9666 | signoff-2 |
| Bench, coverage, mutants | all pass, 90%, both bars | pass, pass, pass | signoff-2 |
| LVS, equivalence, RTL match, gate simulation, routing | pass | pass | signoff-2 |
| Slew, capacitance, port buffers | within limits | pass on final-3 (final-2 had 6 pins 6 ps over) | final-3 |
| Port skew at port registers | within 5% of the period | 39.9 ps against 37.0 ps, 3 of 1,195 registers — **open** | signoff-2 |
| DRC | clean | 54,143 V6 spacing markers in the grid's M6 to M7 via arrays — **open** | signoff-2 |
| Sign-off record | runs/signoff.csv | no row yet — **open** | signoff-2 |

### Open

- DRC: the power grid's M6 to M7 via arrays break the kit's 45 nm V6 spacing (54,143 markers in the windows that the
  deck ran). A wider cut pitch on those connections needs a new grid and layout, which has not been run.
- Port skew: 3 of 1,195 port registers arrive up to 39.9 ps from the mean at the slow corner, against 37.0 ps.
- The sign-off record (runs/signoff.csv) has not been written; it needs a whole run with `--record`.
- Size: 97,838 cells placed and 113,156 in the routed netlist against about 85,000, with 30,873 flip-flops against
  17,000 planned. The locked planned size (170,000) misstates the specification's 85,000.
- The RTL now merges the cell buffer's read data bank by bank (DR-7) and builds each reset synchronizer's scan bypass
  from one kit cell, matching the frozen RTL in every output and cycle (run `cycle-match-3`). The layouts and sign-off
  figures above are of the frozen RTL, and no layout of the new RTL has been made yet. An earlier netlist change moved
  the row registers into a bank channel that did not route (run `pdn-1`).
- The whole run was made on final-2. final-3, which main builds, was checked again for slack and electrical only;
  its layout differs in the Vt of two cells.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| macros/ | Simulation models of the five macro types |
| tb/ | Self-checking testbench (`+test=workload` is the sustained run) |
| model/, tests/ | Python reference model, its tests, tests of the project's checks, and generated vector files |
| constraints/ | SDC for the functional and scan-shift modes, and the layout's own |
| flow/ | Floorplan, power grid, placement, scan, clock tree, routing and final-stage settings and scripts |
| tools/ | Everything specific to the synthesis, layout, simulation and equivalence tools ([tools/README.rst](tools/README.rst)) |
| scripts/ | The project's own checks, the cycle-match script and the CI driver |
| signoff/ | Sign-off configuration, locked limits and the pending list |
| runs/ | Run table and records |

## Use

The project needs the machine's `signoff` command, the tools named in [tools/README.rst](tools/README.rst), Verilator,
OpenROAD, Python 3 with pytest, and OpenROAD-flow-scripts with the ASAP7 platform.

| Command | What it does |
|---|---|
| `make ci` | The test command: in one lane the model tests, `signoff run --only lock,design,bench`, the four-state simulation, coverage and mutants; beside it the flow from synthesis to GDS with the floorplan check, equivalence, the early check, the layout, scan shift, netlist and SLVT checks |
| `make signoff` | The layout from a clean checkout to GDS, the project's own checks, then the whole `signoff run` |
| `make function`, `make mutants` | Sign-off's design and bench checks; its coverage and mutant checks |
| `make synth place cts route final` | The flow stage by stage; each starts from the database that the one before saved |
| `make check-floorplan`, `make check-layout` | Utilisation, keep-out, pin sides, macro orientation, layers and chains of the placed or routed design |
| `make checks` | Four-state simulation, scan shift through every chain, SLVT share and clock slew |
| `make early`, `make equivalence` | Sign-off's early check on the placed DEF; the proof of the placed netlist against the RTL |
| `make views [REVISION=reasm_eco]` | The hand-off views of a revision's final layout in build/views/REVISION/ ([doc/integration.rst](doc/integration.rst)) |
| `make views-check` | Each mode's hand-off SDC read back on the hand-off netlist and SPEF in OpenSTA, at both corners |
| `make eco-src`, `make eco-model-test` | The ECN revision's tree in build/eco/src, every eco/ patch applied; its model tests ([doc/eco.rst](doc/eco.rst)) |
| `make eco-lint`, `make eco-synth`, `make eco-registers` | Lint and synthesis of the ECN revision's RTL, and its registers against the frozen synthesis; `signoff/reasm_eco.toml` is its sign-off configuration |
| `python3 scripts/cycle_match.py --base REV` | Compares the working tree with a revision, every output in every cycle of the sustained run |
