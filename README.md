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

### Current layouts: final-12 and eco-18 (figures of runs on main from 44a0f80 to ff10840)

Main builds the frozen layout final-12 and the ECO layout eco-18. They differ from release 1.1 (final-11, eco-17) in
three ways, each recorded in [runs/README.rst](runs/README.rst), section "final-12, eco-18 and the short last fragment":

- **Merge loop mended.** Two last fragments of 1 to 7 data bytes at one offset are both stored as the empty interval
  at that offset, and the second one matched the first as both neighbours, so the discard that follows freed none
  of their cells: each such pair kept 2 cells until a core reset. The previous-neighbour term now leaves out a slot
  that is also the next neighbour (44a0f80), in the one function that serves every same-context spacing. The
  bench's spacing run ends with 41 such pairs at gaps of 0 to 40 cycles and checks STATUS and the counters after the
  discards and after a timeout (repeated-1: it fails on the RTL before the mend, 940 free cells against 1,022). The
  sustained run is unchanged, every output in every cycle (cycle-match-4). The RTL freeze moves to 44a0f80, and the
  ECN revision takes the same mend, since its patch leaves that logic as it is.
- **CI gates.** The route and clock-route stages fail on any router violation, counted again on the whole layout
  after the last reroute of each; `make final` fails on negative setup or hold at either corner unless
  `signoff/pending` lists it with its figure; CI proves the final netlist equal to the RTL; the floorplan check
  fails when the starting utilisation is not within 0.5 points of 62% (Plan, section 10.2). Each gate was seen to
  fail on a bad input (gates-1 and tests/).
- **Shift-mode hold between the clocks.** The shift constraints' hold exception names the synchronizers' first-stage
  data pins instead of the two clocks, so chain 0's hop from its `reg_clk` lockup latch to the first `clk`
  flip-flop is timed in sign-off and in the hand-off shift SDC (shift-1: +4,922.5 ps at the fast corner).

A clean clone of main at 80d4eb9 ran `.ci/run` with an empty HOME (ci-10, 31.7 minutes beside a sign-off run): 16
steps passed, and its flow rebuilt final-12 byte for byte (final DEF md5 b0c6a98f..., netlist md5 cb3633bb...);
`make eco-final` in the same clone rebuilt eco-18 byte for byte (ECO DEF md5 ee69ff9a...).

The targets against the measured figures of final-12 and eco-18 are given below.

| Target | Limit | `reasm` (final-12) | `reasm_eco` (eco-18) | Runs |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks; the bench with the new case passes too | **SIGNOFF PASS**, 29 checks | signoff-8, signoff-8-tb, whole-eco-5 |
| Setup, slow corner, sign-off | at least 0 | +16.7 ps | +13.7 ps | signoff-8, whole-eco-5 |
| Hold, fast corner, sign-off, both modes | at least +6.0 ps | +7.3 ps | +7.0 ps | signoff-8, whole-eco-5 |
| Setup and hold, final stage | at least 0 | +8.9 ps, +10.1 ps | **-1.2 ps**, +7.8 ps | final-12, eco-18 |
| Port skew | at most 37.0 ps | 27.9 ps | 27.7 ps | signoff-8, whole-eco-5 |
| Static drop | at most 3% | 2.64% VDD, 2.70% VSS | 2.64% VDD, 2.70% VSS | signoff-8, whole-eco-5 |
| Power, sustained run | (no limit) | 451.6 mW (362.7 mW macros) | 451.7 mW (362.7 mW macros) | signoff-8, whole-eco-5 |
| Cell area | (lower) | 18,579 um² | 18,611 um² | signoff-8, whole-eco-5 |
| Hold buffers | at most 2,000 on scan inputs, 6,500 in all | 590 and 3,845 | none added | final-12 (`make hold-report`), eco-18 |
| Clock-path slew | at most 75 ps | 64.9 ps (margin 10.1 ps) | **78.7 ps, over the limit** at the 24 pins of one leaf (margin -3.7 ps) | project checks |
| SLVT share | at most 28% | 9.55% | 9.63% | project checks |
| Scan | 16 chains within 10% | 1,919 to 1,920 | 1,919 to 1,932 | project checks, eco-18 |
| Starting utilisation | 62% within 0.5 points | 62.14% | as `reasm` | final-12 |
| ECO cells added | at most 150 | \- | **289, over the limit** (184 proved edits, 105 setup buffers); 1 frozen instance moved, 0 resized | eco-18 (`make eco-check`) |
| Bench with the new case | all pass | 16 of 16, gate-level 24 of 24, coverage and mutants pass | 16 of 16, gate-level 24 of 24, coverage passes; mutants 96.7% and 95.0% | signoff-8-tb, whole-eco-5 |
| Hand-off views, read back | both corners | setup +9.8 ps, hold +10.1 ps, every SDC read back without a warning | setup +3.9 ps, hold +7.9 ps; **`clk` minimum period 741.9 ps in the slow model**, 1.2 ps over the period | views-7, views-eco-8 |

Open on main:

- **ECO cell limit missed on final-12**: eco-18 adds 289 cells against 150 (row `eco-cells` in `signoff/pending`). The
  new synthesis of the mended RTL shares less with the patched synthesis than final-11's did: the edit list replaces
  the input net of `u_update.event_code[2]` whole (44 cells, where eco-17 added a few new gates to the frozen cone), and the
  new paths through the update's copied gates need 105 repair buffers. The rewrites that kept eco-17 at 158 find no
  shape to rewrite on final-12 (eco18-t1 to eco18-t4); they stay in the edit script and ran on final-11 at c40f9e3.
- **ECO final stage -1.2 ps**: the ECO's final stage reads -1.2 ps of setup at `u_update.event_code[2]`, through
  frozen gates after new SLVT ones, and the ECN revision's slow Liberty model, made from it, gives the `clk` pin a
  minimum period of 741.9 ps against 740.7 ps (views-eco-8). Sign-off reads that path at +13.7 ps (eco18-slack)
  and is the judge of the block; a chip that times the revision from its Liberty model sees the miss. No gate holds
  the ECO's final stage to zero as `make final` holds the frozen one.
- **ECO clock-path slew 78.7 ps** against 75 ps, at the 24 clock pins of the leaf net of
  `u_update.u_send_fifo.g_entry[11]` (the project's clock slew check on eco-18; row `eco-clock-slew`): the ECO's new
  flip-flop `g_entry[11].value_n[74]` joins that leaf 36.3 um from its driver, and the ECO keeps every clock buffer.
  final-12 itself reads 64.9 ps. A nearer place for the new flip-flop needs a new ECO layout and sign-off run.
- The ECO's hold in its final stage is +7.8 ps, under the flow's 10 ps margin and above the 6.0 ps target.

### Release 1.1: hold recovery (commit 002ccd5)

The figures of this subsection are release 1.1's, of final-11 and eco-17, which main built up to c40f9e3.

**Release 1.1 is commit 002ccd5.** A clean clone of it ran `make signoff SIGNOFF_ARGS=--release` as one command
(run r13, 13:28 to 16:44, 196 minutes): `reasm` on final-11 ended in SIGNOFF PASS with 29 checks (release-11-r,
[runs/release-11-reasm.txt](runs/release-11-reasm.txt)) and `reasm_eco` on eco-17 in SIGNOFF PASS with 30 (release-11-e,
[runs/release-11-eco.txt](runs/release-11-eco.txt)), each with its record compared; the command failed (recipe status 1, make's exit
status 2) because the project's own ECO check fails on the cell count (158 against 150), the one target missed. Its figures
equal those below.

Release 1.1 re-lays the frozen RTL with the scan chains stitched in clock order and the hold margin that flat chip
timing needs, and rebuilds the ECN revision on it. At release 1.1 main built the frozen layout final-11 and the ECO
layout eco-17 from a clean checkout (clean clone r12 at 98e0bd1: final DEF md5 8b462b73..., ECO DEF md5
e1ffaf11..., the same as the trial copy's). What changed since 1.0 (records in [runs/README.rst](runs/README.rst),
sections "Release 1.1: hold recovery" to "eco-17 and its trials"):

- Once the clock tree stands, each scan chain keeps its flip-flops and is stitched again in clock order
  (`flow/scan_order.tcl`): a leaf's flip-flops together, leaves latest first in tiers of 10 ps at the fast corner,
  and the two ends, which are port registers, on flip-flops within 6 ps of the registers' mean arrival.
- Hold repair keeps 10 ps in hand at the fast corner and pads only the ends that miss it (tools/README.rst).
- Global and detailed route read the constraints again on their own wires before repair, so the port budgets count
  from the register that the final report and sign-off pick; the clock-route step repairs again after its moves,
  aims 3 ps under the clock-path slew limit and fails where a moved buffer's own net breaks it.
- The ECO stitches each new flip-flop ahead of the nearest flip-flop on its own leaf, keeps the flow's hold margin,
  and finds the event code's late sources by function, connections and arrival (the frozen layout's own timing, and
  typical cell delays for new nets), not by instance name; it moves three of them, and rebuilds
  `u_update.u5_state[1]`'s OR group by arrival, at no cell ([doc/eco.rst](doc/eco.rst), section 4).
- `make signoff` builds the ECO layout and the own checks beside the frozen revision's sign-off run.
- No RTL or synthesis change, so no cycle-match run was needed; the RTL freeze stays at d722a51.

Release 1.1's targets against the measured figures. `reasm` figures are of final-11 (main at 6e2f35e, clean clone);
`reasm_eco` figures of eco-17 (main at 98e0bd1, clean clone r12).

| Target | Release 1.0 (`reasm`) | `reasm`, release 1.1 | `reasm_eco`, release 1.1 | Runs |
|---|---|---|---|---|
| 1. Hold at the fast corner, both modes: at least +6.0 ps in the final stage and in sign-off | +3.0 ps final, +3.3 ps sign-off | +10.1 ps final; +6.7 ps sign-off (func and shift) | +9.6 ps final; +6.7 ps sign-off (func and shift) | final-11, signoff-7, eco-17, whole-eco-4 |
| 2. Hold buffers: at most 2,000 on scan inputs, 6,500 in all | 10,551 and 13,343 | 565 and 2,859 (141 macro, 2,108 flip-flop data, 45 other) | 2,859 frozen, none added | final-11 (`make hold-report`), eco-17 |
| 3. Setup | +3.6 ps final, +4.9 ps sign-off | +6.0 ps final, +10.9 ps sign-off | +4.5 ps final, +8.4 ps sign-off | final-11, signoff-7, eco-17, whole-eco-4 |
| 3. Port skew (at most 37.0 ps) | 26.7 ps | 26.1 ps | 26.1 ps | signoff-7, whole-eco-4 |
| 3. Clock-path slew (at most 75 ps) | 67.0 ps | 70.4 ps at the slow corner (margin 4.6 ps) | 70.4 ps (margin 4.6 ps) | project check on final-11 and eco-17 |
| 3. Static drop, DRC, routing, outline, SLVT, chains | pass; SLVT 10.54%; chains 1,919 to 1,920 | pass (drop 2.64% VDD, 2.70% VSS; DRC on 266 windows; no overflow, 0 violations; 129,333 um²); SLVT 11.23%; chains 1,919 to 1,920 | pass (drop 2.64% VDD, 2.70% VSS; DRC on 266 windows; no overflow, 0 violations; 129,333 um²); SLVT 11.25%; chains 1,919 to 1,939 | signoff-7, whole-eco-4, project checks |
| 3. Power of the sustained run, lower than 451.7 mW | 451.7 mW (362.7 macros, 89.0 logic) | 451.3 mW (362.7 macros, 88.5 logic) | 451.3 mW (362.8 macros, 88.6 logic) | signoff-7, whole-eco-4 |
| 3. Cell area, lower | 19,252 um² (sign-off) | 18,465 um² (sign-off); design area 79,594 um² against 80,381 um² in the final stage | 18,486 um² (19,272 um² in release 1.0) | signoff-7, final-11, whole-eco-4 |
| 4. ECO: at most 150 cells added, under 1% moved, macros and tree unchanged, new flip-flops on existing leaves and chains | 147, 0 moved | \- | **158 cells, over the limit** (125 proved edits, 33 setup buffers); 0 moved, 0 resized; macros and tree unchanged; 25 flip-flops on existing leaves, each beside a flip-flop of its own leaf; the target stands as missed after three attempts (eco-15, eco-16, eco-17) | eco-17 (`make eco-check`) |
| Hand-off views, both corners, read back | setup +8.9 ps, hold +3.0 ps (views-4) | setup +9.6 ps, hold +10.1 ps | setup +9.3 ps, hold +9.6 ps | views-6, views-eco-7 |
| Release run (`make signoff SIGNOFF_ARGS=--release`) | SIGNOFF PASS (release-1-r, release-1-e) | **SIGNOFF PASS**, 29 checks, record 17 of 17 | **SIGNOFF PASS**, 30 checks, record 17 of 17 | release-11-r, release-11-e |
| Whole sign-off with `--record` | SIGNOFF PASS (signoff-5, whole-eco-3) | **SIGNOFF PASS**, 28 checks ([runs/signoff-7.txt](runs/signoff-7.txt), [runs/signoff.csv](runs/signoff.csv)) | **SIGNOFF PASS**, 29 checks ([runs/whole-eco-4.txt](runs/whole-eco-4.txt), [runs/signoff.csv](runs/signoff.csv)) | signoff-7, whole-eco-4 |

Open at release 1.1:

- **ECO cell limit missed on final-11**: eco-17 adds 158 cells against 150 (row `eco-cells` in `signoff/pending`):
  125 in the proved edit list and 33 setup buffers, 10 of them inverter pairs on frozen flip-flop outputs. The same
  script's earlier edit list added 149 on final-10 (eco-14), which main built before the chain ends and the 10 ps
  margin. Three attempts on final-11 are recorded (eco-15: 164, eco-16: 163, eco-17: 158), so the target stands as
  missed for release 1.1.
- Sign-off reads shift hops across leaves up to 3.8 ps worse than the router's own timing (signoff-6), so the flow
  keeps 10 ps to leave +6.7 ps in sign-off; hold inside the block at a chip can still read 4 to 6 ps worse
  ([doc/integration.rst](doc/integration.rst), section 9).
- Power fell by 0.4 mW only (451.3 against 451.7 mW; logic 88.5 against 89.0 mW): the hold buffers taken out toggled
  little in the functional run, and the chains' new shift wires load the flip-flops' outputs (wire 1.948 m against
  1.904 m in signoff-5).

### Release 1.0 (commit 4844647)

The figures of this subsection are release 1.0's, of final-9 and eco-12, which main built up to ed1181b.

**Release 1.0 is commit 4844647.** Both revisions passed `signoff run --release` in a clean clone of main: `reasm` in
run release-1-r at 32d04ba (the commits up to 4844647 change the ECO's script, documents and records, and remove the
ECO's own pending row) and `reasm_eco` in run release-1-e at 4844647. The project's own checks passed on both in the
same clone at 257c49d. `make signoff` was not run as one command: its parts ran in that clone, each by its own
command, and agree with the figures below ([runs/README.rst](runs/README.rst), release-1-e and release 1.0).

Two revisions are built from this repository. `reasm` is the frozen design (RTL freeze at d722a51, merged at
959ac26), whose layout final-9 main rebuilds from a clean checkout. `reasm_eco` is the ECN revision of the
specification, made as an ECO on final-9's routed database ([doc/eco.rst](doc/eco.rst)); its layout is eco-12.

- **`reasm` is signed off by the sign-off command**: the whole run `signoff-5` with `--record`, on final-9 rebuilt in a
  clean clone of main at 16505c6, ended in SIGNOFF PASS with 28 checks passed
  ([runs/signoff-5.txt](runs/signoff-5.txt), [runs/signoff.csv](runs/signoff.csv)), and the release run
  `release-1-r` with `--release` in SIGNOFF PASS with 29 ([runs/release-1-reasm.txt](runs/release-1-reasm.txt)).
  The project's own checks pass on final-9, the clock-path slew check included (worst 67.0 ps against 75 ps).
- **`reasm_eco` is signed off by the sign-off command**: the whole run `whole-eco-3` with `--record`, on eco-12
  rebuilt in the same clean clone, ended in SIGNOFF PASS with 29 checks passed
  ([runs/whole-eco-3.txt](runs/whole-eco-3.txt)), and the release run `release-1-e` with `--release` in SIGNOFF PASS with 30 ([runs/release-1-eco.txt](runs/release-1-eco.txt)). The ECO's edit
  list is proved equal to the patched synthesis at every endpoint that it touches before it is written, and sign-off's
  equivalence, RTL and gate-level checks pass.
- The ECO meets its own limits: 147 cells added against 150 (123 in the proved edit list, 20 setup and 4 hold
  buffers), no frozen instance moved or resized, macros and clock tree unchanged, the 25 new flip-flops on existing
  clock leaves and chains (`make eco-check`, run eco-12).

Every figure below names its run, and each run is recorded in [runs/](runs/README.rst). NUM_ENGINES is 6.

The table gives each target against its measured figure for the frozen design.

| Target | Specification | Measured (`reasm`) | Run |
|---|---|---|---|
| Clock, slow corner | 740.7 ps | met in both modes at every corner; slack 36 of 36 items, setup +4.9 ps, hold +3.3 ps | signoff-5, release-1-r |
| Setup, hold (final stage's extraction) | at least 0 | +3.6 ps (slow), +3.0 ps (fast) | final-9 |
| Size | about 85,000 cells as placed (first estimate) | 80,151 synthesized, 98,886 placed, 113,510 routed (taps and fill aside); the specification's measured size | signoff-5, final-5 |
| Outline | at most 129,500 um² | 374.814 x 345.060 um, 129,333 um², fixed at RTL freeze | signoff-5 |
| Starting utilisation | 62% | 62.11% at the floorplan, 63.67% routed (sign-off's count) | final-5, signoff-5 |
| SLVT share | at most 28% | 10.54% | project check on final-9 |
| Routing | clean, signals on M1 to M7 | 0 violations, no global-route overflow | signoff-5 |
| Scan | 16 chains within 10% | 16 chains of 1,919 to 1,920, shifted through | project check on final-9 |
| Static IR drop, 40 um bumps | at most 3% | 2.64% (VDD), 2.70% (VSS) | signoff-5 |
| Power, sustained run | (no limit) | 451.7 mW, 362.7 mW of it in the macros | signoff-5 |
| Crossings, LVS, equivalence, RTL match, gate simulation | pass | pass | signoff-5 |
| Port skew at port registers | within 5% of the period (37.0 ps) | 26.7 ps | signoff-5 |
| Slew, capacitance, port buffers | within limits | 13 of 13 | signoff-5 |
| Clock-path slew | at most 75 ps at every tree pin | 0 of 33,658 pins over, worst 67.0 ps (slow), 58.7 ps (fast) | project check on final-9 |
| DRC | no class beyond a stock block's | pass on 266 windows (and on seed 1's draw, drc-1, of final-5) | signoff-5 |
| Ingress stall cycles | 0 | 0 | signoff-5 |
| Egress cycles per buffer beat | at most 1.0 | 0.9666 | signoff-5 |
| Bench, coverage | all pass, 90% | 16 of 16; lines 99.9%, branches 99.6% | signoff-5 |
| Mutants | both bars | 96.7% and 95.0% caught; survivors 17 and 98 cannot change an output (mutants-3) | signoff-5 |
| Hand-off views | both corners, read back | built and read back; setup +8.9 ps, hold +3.0 ps with an ideal clock edge | views-4 |
| Release bars | nothing open | SIGNOFF PASS with `--release`, 29 checks; the record's 17 figures compared | release-1-r |

The ECN revision's figures are given in the table below.

| Target | Limit | Measured (`reasm_eco`) | Run |
|---|---|---|---|
| Cells added by the ECO | at most 150 | 147: 123 in the proved edit list (25 flip-flops), 20 setup and 4 hold buffers; 6 frozen gates removed | eco-12, whole-eco-3 |
| Frozen instances moved | under 1% (1,136) | 0 moved, 0 resized | whole-eco-3 |
| Macros, clock tree | unchanged | 44 macros, 1,364 clock cells and 1,366 clock nets unchanged | eco-12 |
| New flip-flops | on existing clock leaves and chains, chains within 10% | 25, on leaf nets of the frozen tree; 16 chains of 1,919 to 1,937 | eco-12 |
| Function | equal to the patched RTL | equivalence, RTL match and gate-level runs pass; the edit list proved at 753 endpoints | whole-eco-3, eco-12 |
| Clock, slow corner | 740.7 ps | met in both modes at every corner; setup +5.5 ps, hold +3.3 ps | whole-eco-3 |
| Setup, hold (final stage's extraction) | at least 0 | +3.6 ps (slow), +3.0 ps (fast) | eco-12 |
| Clock-path slew | at most 75 ps at every tree pin | 0 of 33,683 pins over, worst 67.0 ps (slow) | project check on eco-12 |
| Bench with the ECN cases | all pass, both throughput goals | 16 of 16; 0 stall cycles, 0.9666 cycles per beat; gate-level 24 of 24 | whole-eco-3 |
| Port skew, static drop, power | as `reasm` | 26.9 ps; 2.70% at worst; 451.7 mW | whole-eco-3 |
| DRC, routing, LVS, crossings, mutants | as `reasm` | pass | whole-eco-3 |
| Hand-off views | both corners, read back | built and read back; setup +4.6 ps, hold +3.0 ps with an ideal clock edge | views-eco-4 |
| Release bars | nothing open | SIGNOFF PASS with `--release`, 30 checks; the record's 17 figures compared | release-1-e |

Release 1.0 left open that hold at the fast corner was +3.3 ps in sign-off on both revisions, under the 4 to 6 ps by
which flat chip timing can read hold worse, and that the ECO's event code path rested on a gate named by its
instance name; release 1.1 addresses both.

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
| eco/retired/ | The ECO edit script's late-source and OR-group rewrites, their arrival script and their tests, outside the build and CI; they ran in the build at c40f9e3 (eco-17 on final-11), and their tests run there with `python3 -m pytest eco/retired` |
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
