# kayagum-reasm

kayagum-reasm is the IPv6 fragment reassembly and extension-header validation block of one 400 Gb/s port group of a
mobile-core security gateway. Fragments enter on a 512-bit AXI4-Stream, six header engines walk their extension-header
chains, a four-way hashed lookup selects one of 256 contexts, a one-cycle merge loop joins fragments into at most four
intervals, and the gather sends each reassembled datagram on a second 512-bit stream. It is one flat block on ASAP7 at
1.35 GHz (SS, 0.63 V, 100 C) with 44 SRAM macros. The specification is in [doc/plan.rst](doc/plan.rst), the port and
register behaviour in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), and what chip integration needs in
[doc/integration.rst](doc/integration.rst).

<img src="doc/images/final.png" width="360" alt="routed layout of final-12">

The picture is final-12, the layout of `reasm` that main builds, as `make doc/images/final.png` writes it from the final stage.

## Status

### Current layouts: final-12 and eco-19 (run signoff-10, `make signoff` at commit 3b567c8)

**The block is not signed off.** `make signoff SIGNOFF_ARGS=--record` ran as one command in a clean clone of main at
3b567c8 (run signoff-10, 3 h 41 min). It rebuilt final-12 and eco-19 byte for byte (final DEF md5 b0c6a98f..., ECO
DEF md5 488f8db0...). The sign-off command passed both revisions: SIGNOFF PASS for `reasm` with 27 checks and for
`reasm_eco` with 28 ([runs/signoff-10.txt](runs/signoff-10.txt)). The command itself fails, because the project's
ECO check counts 248 cells added by the ECN revision against the specification's 150 (row `eco-cells` in
`signoff/pending`); every other own check of both revisions passes. The lock check is not applicable in a clean
clone, which has no locked limits beside it; the working copy at 3b567c8 passed it for both configurations (lock-2).
The commits after 3b567c8 change documents and run records only. A clean clone of main at 28b51fb ran `.ci/run`
with an empty HOME (ci-12): 16 of 16 steps passed in 24.6 minutes, and final-12 was rebuilt byte for byte.

Main builds the frozen layout final-12 (RTL freeze at 44a0f80, with the merge loop's mend for repeated short last
fragments) and the ECN revision's layout eco-19, made as an ECO on final-12's routed database
([doc/eco.rst](doc/eco.rst)). Every figure below names its run in [runs/README.rst](runs/README.rst), sections
"final-12, eco-18 and the short last fragment", "eco-19: the ECN revision on final-12 again" and "signoff-10:
make signoff on final-12 and eco-19".

| Target | Limit | `reasm` (final-12) | `reasm_eco` (eco-19) | Runs |
|---|---|---|---|---|
| `make signoff` | passes as one command | **fails**: the ECO check of `reasm_eco` (below) | | signoff-10 |
| Sign-off command | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks | **SIGNOFF PASS**, 28 checks | signoff-10-r, signoff-10-e |
| Setup, slow corner, sign-off | at least 0 | +16.7 ps | +15.8 ps | signoff-10-r, signoff-10-e |
| Hold, fast corner, sign-off, both modes | at least +6.0 ps | +7.3 ps | +7.3 ps | signoff-10-r, signoff-10-e |
| Setup and hold, final stage | at least 0 | +8.9 ps, +10.1 ps | +1.6 ps, +10.1 ps | final-12, eco-19 (signoff-10's builds) |
| Port skew | at most 37.0 ps | 27.9 ps | 27.8 ps | signoff-10-r, signoff-10-e |
| Static drop | at most 3% | 2.64% VDD, 2.70% VSS | 2.64% VDD, 2.70% VSS | signoff-10-r, signoff-10-e |
| Power, sustained run | (no limit) | 451.6 mW | 451.7 mW | signoff-10-r, signoff-10-e |
| Cell area | (lower) | 18,579 um² | 18,608 um² | signoff-10-r, signoff-10-e |
| Hold buffers | at most 2,000 on scan inputs, 6,500 in all | 590 and 3,845 | none added | final-12 (`make hold-report`), eco-19 |
| Clock-path slew | at most 75 ps | margin 10.1 ps (64.9 ps) | margin 10.0 ps | signoff-10 (own checks) |
| SLVT share | at most 28% | 9.55% | 9.61% | signoff-10 (own checks) |
| Scan | 16 chains within 10%, shifted through | 1,919 to 1,920, scan shift passes | 1,919 to 1,929, scan shift passes | signoff-10 (own checks) |
| Four-state simulation, RTL and netlist | pass | pass | pass | signoff-10 (own checks) |
| Starting utilisation | 62% within 0.5 points | 62.14% | as `reasm` | final-12 |
| ECO cells added | at most 150 | \- | **248, over the limit** (177 proved edits, 71 by setup repair); 2 frozen instances moved, 0 resized | signoff-10 (`make eco-check`) |
| ECO function | equal to the patched synthesis | \- | edit list proved at 753 endpoints; eco-verify 0 differ on two draws; sign-off's equiv and rtl checks pass | eco-19, signoff-10, signoff-10-e |
| Bench, coverage, mutants, gate level | all pass | 16 of 16, coverage, mutants (96.7%, 95.0%), gate-level 24 of 24 | 16 of 16, coverage, mutants (96.7%, 95.0%), gate-level 24 of 24 | signoff-10-r, signoff-10-e |
| Hand-off views, read back | both corners, `clk` period 740.7 ps | setup +9.8 ps, hold +10.1 ps; `clk` minimum period 731.8 ps | setup +6.6 ps, hold +10.2 ps; `clk` minimum period 739.1 ps | views-7, views-eco-9 |

Open on main:

- **ECO cell limit missed on final-12**: eco-19 adds 248 cells against 150: 177 in the proved edit list, 25 of them
  flip-flops, and 71 added by setup repair. The edit list copies the data net of `u_update.event_code[2]` whole (44
  cells), because that register now depends on the merge loop's late compare terms and the frozen netlist holds no
  net of them alone, and the loop's other changed registers share that copy, whose paths need the repair cells. The
  attempts on final-12 (eco18-t1 to eco18-w1, eco19-e1 to eco19-t5) are listed in the pending row; the target stands
  missed after them.
- The ECO's worst path, at `u_update.event_code[2]`, ends 1.6 ps above zero in the ECO's final stage; the slow Liberty
  model of `reasm_eco` gives `clk` a minimum period of 739.1 ps, 1.6 ps inside the period (views-eco-9).

### Releases

Earlier releases are commits of main with their own layouts; their records are in [runs/README.rst](runs/README.rst).

| Release | Commit | Layouts | Result |
|---|---|---|---|
| 1.1 | 002ccd5 | final-11, eco-17 | `make signoff SIGNOFF_ARGS=--release` (r13): SIGNOFF PASS on both revisions (release-11-r, release-11-e); the command failed on the project's ECO check, 158 cells against 150 |
| 1.0 | 4844647 | final-9, eco-12 | `signoff run --release` on both revisions, each by its own command: SIGNOFF PASS (release-1-r, release-1-e); own checks passed, 147 ECO cells |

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
| eco/retired/ | The ECO edit script's late-source and OR-group rewrites, their arrival script and their tests, outside the build and CI; they ran in the build at c40f9e3 (eco-17 on final-11), and `python3 -m pytest eco/retired` runs their tests by hand |
| doc/ | Specification, interface, design review, integration notes and the ECO's plan |
| tools/ | Everything specific to the synthesis, layout, simulation and equivalence tools ([tools/README.rst](tools/README.rst)) |
| scripts/ | The project's own checks, the cycle-match script and the CI driver |
| signoff/ | Sign-off configurations of both revisions, locked limits, bump feed points and the pending list |
| runs/ | Run table and records |

## Use

The project needs the machine's `signoff` command, the tools named in [tools/README.rst](tools/README.rst), Verilator,
OpenROAD, Python 3 with pytest, the SAT solver yices-sat for the ECO's proofs (z3 serves the tests), and
OpenROAD-flow-scripts with the ASAP7 platform.

| Command | What it does |
|---|---|
| `make ci` | The test command: in one lane the model tests, `signoff run --only lock,design,bench`, the four-state simulation, coverage and mutants; beside it the flow from synthesis to GDS with the floorplan check, the early check, the router violation and slack gates, equivalence of the final netlist, the layout, scan shift, netlist and SLVT checks |
| `make signoff` | Both revisions from a clean checkout to GDS and every check on each: the frozen layout, then the whole `signoff run` of `reasm` while the ECO layout and the project's own checks of both revisions are built beside it, then the whole `signoff run` of `reasm_eco` (`SIGNOFF_ARGS=--record` or `--release` passes through); the side jobs' log is `build/signoff-side.log` |
| `make function`, `make mutants` | Sign-off's design and bench checks; its coverage and mutant checks |
| `make synth place cts grt route clock-route final` | The flow stage by stage; each starts from the database that the one before saved (`grt` is global route, `route` detailed route). `route` and `clock-route` fail on any router violation, also after their repairs, and `final` on negative setup or hold at either corner that `signoff/pending` does not list (its header gives the rows) |
| `make check-floorplan`, `make check-layout` | Utilisation, keep-out, pin sides, macro orientation, layers and chains of the placed or routed design |
| `make checks` | Four-state simulation, scan shift through every chain, SLVT share and clock slew |
| `make early`, `make equivalence [EQUIVALENCE_STAGE=place]` | Sign-off's early check on the placed DEF; the proof of the final (or placed) netlist against the RTL, with scan held off |
| `make views [REVISION=reasm_eco]` | The hand-off views of a revision's final layout in build/views/REVISION/ ([doc/integration.rst](doc/integration.rst)) |
| `make views-check` | Each mode's hand-off SDC read back on the hand-off netlist and SPEF in OpenSTA, at both corners |
| `make eco-src`, `make eco-model-test` | The ECN revision's tree in build/eco/src, every eco/ patch applied; its model tests ([doc/eco.rst](doc/eco.rst)) |
| `make eco`, `make eco-check` | The ECN revision as an ECO on the frozen routed database, into build/reasm_eco/final, with its edit list proved against the patched synthesis, and its own limits (cells added and moved, macros, clock tree, clock leaves, chains); `make eco-final` fails on negative setup or hold in the ECO's final stage that `signoff/pending` does not list (rows `eco-final-setup-slow` and so on) |
| `make hold-report [HOLD_STAGE=cts\|grt]` | Hold buffers by the class of pin that they delay, in the final layout or after the clock tree or global route |
| `make eco-lint`, `make eco-synth`, `make eco-registers` | Lint and synthesis of the ECN revision's RTL, and its registers against the frozen synthesis; `signoff/reasm_eco.toml` is its sign-off configuration |
| `python3 scripts/cycle_match.py --base REV` | Compares the working tree with a revision, every output in every cycle of the sustained run |
