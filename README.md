# kayagum-reasm

kayagum-reasm is the IPv6 fragment reassembly and extension-header validation block of one 400 Gb/s port group of a
mobile-core security gateway. Fragments enter on a 512-bit AXI4-Stream, six header engines walk their extension-header
chains, a four-way hashed lookup selects one of 256 contexts, a one-cycle merge loop joins fragments into at most four
intervals, and the gather sends each reassembled datagram on a second 512-bit stream. It is one flat block on ASAP7 at
1.35 GHz (SS, 0.63 V, 100 C) with 44 SRAM macros. The specification is in [doc/plan.rst](doc/plan.rst), the port and
register behaviour in [doc/interface.rst](doc/interface.rst), and the review findings in
[doc/design_review.rst](doc/design_review.rst).

<img src="doc/images/final.png" width="360" alt="routed layout">

## Status

The full-size design runs from RTL to a routed GDS with 16 scan chains, a clock tree and no routing violation, and
sign-off's timing passes in both modes at every corner. The design is **not signed off**: the whole sign-off run and its
open items are listed below and in [signoff/pending](signoff/pending). Layout figures come from run `final-1` (layout
commit d3166fa, whose flow inputs equal main at 1309bfb), sign-off figures from `so-1` and `signoff-1`, and the bench
figures from `bench-4` and `mut-2`; each is recorded in [runs/](runs/README.rst). NUM_ENGINES is 6.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner | 740.7 ps | met; setup +27.5 ps and hold +0.27 ps (fast corner) in the functional mode of so-1 | signoff-1 |
| Size, as placed | about 85,000 cells | 77,037 synthesized, 97,094 placed, 114,223 routed (taps and fill aside) | final-1 |
| Starting utilisation | 62% | 62.0% at the floorplan, 63% after placement | final-1 |
| SLVT share | at most 28% | 8.1% | final-1 |
| Routing | clean, signals on M1 to M7 | 0 violations, no global-route overflow | final-1 |
| Scan | 16 chains within 10% | 16 chains of 1,919 to 1,920 | final-1 |
| Macro clock lead | about 25 ps | 32.9 ps (slow), 17.5 ps (fast) | final-1 |
| Ingress stall cycles | 0 | 0 | bench-4 |
| Egress cycles per buffer beat | at most 1.0 | 0.9666 | bench-4 |
| Bench, coverage, mutants | all pass, 90%, both bars | pass, pass, pass | mut-2 |
| Sign-off timing, both modes | every corner | slack 36 of 36 items pass | signoff-1 |
| LVS, equivalence, RTL match, gate simulation, routing | pass | pass | signoff-1 |
| Static IR drop | at most 3% | 30.0% (VDD), 25.7% (VSS) at the register files — **open** | signoff-1 |
| Crossings | every crossing listed and built | reset bypass reaches logic past its synchronizers — **open** | signoff-1 |
| DRC | clean | not finished in the first whole run — **open** | signoff-1 |

### Open

- Static IR drop at the register-file macros, likely because the macro grid's straps are farther apart than a
  register file is wide.
- The glitch-free scan-mode bypass of each reset synchronizer joins `rst_n` to the logic in functional mode, which
  sign-off's crossing check fails; and `rst_n` still meets logic without a buffer.
- The first whole sign-off run had not finished drc, clocks, sdc, constrained, exceptions, levels, goals, faults,
  record and mutants when this was written (routing and gate simulation passed) ([runs/](runs/README.rst) `signoff-1`).
- Size: 97,094 cells placed and 114,223 in the routed netlist against about 85,000, with 30,873 flip-flops against
  17,000 planned.
- RTL freeze is not yet declared: the reset bypass and the cell buffer's bank-by-bank read merge (DR-7) still call for
  RTL or synthesis changes.
- Since the `final-1` layout, main's flow also pads the macro clocks, repairs after detailed routing and times the
  final layout with its wires (run `route-1`); the whole sign-off run has not yet been repeated on that flow, whose CI
  run passed every layout step.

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
| `python3 scripts/cycle_match.py --base REV` | Compares the working tree with a revision, every output in every cycle of the sustained run |
