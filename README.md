# kayagum-reasm

kayagum-reasm is the IPv6 fragment reassembly and extension-header validation block of one 400 Gb/s port group of a
mobile-core security gateway. Fragments enter on a 512-bit AXI4-Stream, six header engines walk their extension-header
chains, a four-way hashed lookup selects one of 256 contexts, a one-cycle merge loop joins fragments into at most four
intervals, and the gather sends each reassembled datagram on a second 512-bit stream. It is one flat block on ASAP7 at
1.35 GHz (SS, 0.63 V, 100 C) with 44 SRAM macros. The specification is in [doc/plan.rst](doc/plan.rst), the port and
register behaviour in [doc/interface.rst](doc/interface.rst), and the review findings in
[doc/design_review.rst](doc/design_review.rst).

<img src="doc/images/placed.png" width="360" alt="placed layout">

## Status

The RTL is complete at full size and passes every testbench run. The flow reaches placement; clock tree, routing, GDS
and a whole sign-off run are the next milestone. The design is **not signed off**. Figures below come from commit
b85f327 (bench) and the placement run `place-1` on the RTL just before it (see [runs/](runs/README.rst)); the
CI run on 580a842 (`place-2`) met the placement gate on every functional path but showed a reset-pin path to
`reg_ack` that the last commit removes.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner | 740.7 ps | placed WNS +15.6 ps, TNS 0 | place-1 |
| Placement gate | within 37 ps of the period | met | place-1 |
| Starting utilisation | 62% | 62.01% (floorplan), 62.60% placed | place-1 |
| Size, as placed | about 85,000 cells | 124,974 (130,651 with taps) — **open** | place-1 |
| SLVT share | at most 28% | 7.1% | place-1 |
| Ingress stall cycles | 0 | 1,354 — **open** | bench-1 |
| Egress cycles per buffer beat | at most 1.0 | 0.9589 | bench-1 |
| Bench runs | all pass | 12 of 12 | bench-1 |
| Keep-out, pin sides, macro orientation, layers | as planned | pass (floorplan check) | place-1 |
| IR drop, DRC, LVS, hold after the tree | 3%, clean | not run yet | |

Open items, each with its figure, are listed in [signoff/pending](signoff/pending). The locked planned size of
170,000 cells is twice the specification's and is listed there too.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| macros/ | Simulation models of the five macro types |
| tb/ | Self-checking testbench (`+test=workload` is the sustained run) |
| model/, tests/ | Python reference model, its tests, and generated vector files in tests/cases/ |
| constraints/ | SDC for the functional and scan-shift modes |
| flow/ | Floorplan, power grid, placement settings and scripts |
| tools/ | Everything specific to the synthesis, layout, simulation and equivalence tools ([tools/README.rst](tools/README.rst)) |
| scripts/ | The project's own checks |
| signoff/ | Sign-off configuration, locked limits and the pending list |
| runs/ | Run table and records |

## Use

The project needs the machine's `signoff` command, the tools named in tools/README.rst, Verilator, Python 3 with
pytest, and OpenROAD-flow-scripts with the ASAP7 platform.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, `signoff run --only lock,design,bench`, synthesis, placement, the floorplan check and `signoff run --early` on the placed design |
| `make function` | Sign-off's design and bench checks |
| `make place` | Synthesis, floorplan and placement at full size |
| `make check-floorplan` | Utilisation, keep-out, pin sides, macro orientation and layers of the placed design |
| `make early` | Sign-off's early check on the placed DEF |
