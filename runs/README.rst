=====
Runs
=====

Each row below is one run of the flow or the bench that decided
something. Figures are those printed by the run named in the row.

=============  ===================  ==========  ========  ==========  ========  ========  =========  =====================================
Run            Stage reached        WNS (ps)    TNS (ns)  Hold (ps)   Overflow  DRC       Area       Cells
=============  ===================  ==========  ========  ==========  ========  ========  =========  =====================================
place-1        placement            +15.6       0         +1.0 (FF)   not run   not run   62.6 %     105,663 synthesized, 130,651 placed
place-2        placement            -1850.7     -1.87     +0.1 (FF)   not run   not run   62.6 %     see record
final-1        placement            +23.3       0         +4.2 (FF)   \-        \-        63 %       77,037 synthesized, 97,094 placed
final-1        clock tree           -59.6       -1.26     +2.0 (FF)   \-        \-        \-         7,753 hold buffers
final-1        global route         +21.8       0         +5.2 (FF)   0         \-        \-         see record
final-1        detailed route       +73.1       0         -29.7 (FF)  0         0         \-         114,223 cells, 14,437 hold buffers
so-1           sign-off timing      +27.5       0         +0.3 (FF)   \-        \-        \-         func passes, shift failed (see record)
signoff-1      whole sign-off       pass        0         pass        \-        see rec.  \-         both modes, every corner (see record)
final-2        global route         -38.8       -0.04     +6.9 (FF)   0         \-        \-         7,084 hold buffers at the tree
final-2        detailed route       +18.7       0         +5.4 (FF)   0         0         \-         113,156 cells, 13,524 hold buffers
final-2        final, extracted     +17.3       0         +4.7 (FF)   \-        \-        64.1 %     SLVT 8.4%, 16 chains of 1,919 to 1,920
signoff-2      whole sign-off       +21.3       0         +3.7 (FF)   \-        V6 fails  \-         both modes, every corner; IR 2.64% / 2.70%
final-3        sign-off timing      +21.3       0         +3.7 (FF)   \-        \-        \-         slack and electrical on final-3
cycle-match-3  synthesis            \-          \-        \-          \-        \-        \-         80,195 synthesized (77,419 before)
views-1        hand-off views       +18.9       \-        +6.1 (FF)   \-        \-        \-         views of final-3, read back without the clock driver
eco-rtl-1      synthesis, ECN       estimate    \-        \-          \-        \-        \-         78,520 synthesized, 30,896 registers
eco-1          ECO detailed route   not timed   \-        \-          \-        8,195     \-         101 added, 5 removed; route not closed
=============  ===================  ==========  ========  ==========  ========  ========  =========  =====================================

place-1
=======

The first full-size run of the RTL through synthesis and placement, at
740.7 ps with scan flip-flops, clock gates, 5% derates and uncertainty, at
the slow corner. Its figures come from ``build/reasm/place/timing.txt`` and
the floorplan check. NUM_ENGINES is 6.

- Synthesis gave 105,663 cells with 34,489 flip-flops. Placement with design
  repair gave 124,974 cells, taps aside, and 17,526 tap cells. The floorplan
  check counted 130,651 cells, including taps, at 62.60% utilisation.
- The worst setup slack was +15.6 ps (``u_update.u5_state`` to
  ``u_update.event_code``), so the placement gate of -37 ps is met with
  margin. Hold at the fast corner was +1.0 ps before any clock tree.
- The core is 370.49 x 358.56 um, the macros keep N, S, FN and FS, the pins
  sit 579 west, 579 east and 113 south, signals stay on M1 to M7, and SLVT
  is 7.1% of the cells.
- The size misses the specification's 85,000 cells as placed by about 47%.
  The flip-flops are twice the plan's 17,000: the lookup (8,173), the gather
  (7,787), the six engines (5,574) and the context update (5,249) hold most of
  them, mainly in 512-bit reference images carried through the lookup
  pipeline, the way state in flip-flops and the update's queues. Lowering
  NUM_ENGINES would save about 2,400 cells an engine; five engines still
  cover the 9-cycle longest hold at one fragment every two cycles. This stays
  open in the pending list.

bench-1
=======

``signoff run signoff/reasm.toml --only design,bench`` on commit b85f327
passed 16 of 16 items in 212 s of bench time. The sustained run printed
``FIGURE ingress_stall_cycles 1354`` (goal 0) and
``FIGURE egress_cycles_per_beat 0.9589`` (goal at most 1.0). On an earlier
gather revision, an instrumented bench build traced the stalls to the
end-record queue filling while the context update waited for room in its
send queue, a wait taken for every fragment, including those that complete
nothing. The stalls on the current revision have not been traced again.
The miss stays open in the pending list.

early-1
=======

``signoff run signoff/reasm.toml --early`` on the place-1 DEF passed lock,
placement (taps), sdc (21 items), constrained (19) and exceptions (3) in both
modes and every corner, with 157,800 timed endpoints and 14 exceptions, in
about ten minutes.

place-2
=======

The CI flow on a clean checkout of commit 580a842, whose RTL gates
``reg_ack`` after its flip-flop with the synchronized resets. The worst path
ran from ``rst_n`` to ``reg_ack``, -1850.7 ps against the one-period bound on
the reset pins and the port's 2.5 ns outside budget: the hazard-free scan
bypass of the reset synchronizer joins the pin to the gate even with
``scan_mode`` low. The next paths, in the update's event logic, missed by
7.8 ps and less, inside the -37 ps placement gate. The following commit puts
``reg_ack`` back on a plain flip-flop and instead delays the configuration's
reset until ``reg_ack`` has fallen; the bench passes on it (16 of 16 items,
same figures). The flow has not yet been run on that commit.

bench-2
=======

``signoff run signoff/reasm.toml --only lock,design,bench`` on commit
7c25780, whose gather counts every cell it has walked and not yet read as
busy in its bank forecast (the ingress writes a cell several cycles after
taking it, so the allocator could give a new cell a bank that the gather
was about to read). It passed 16 of 16 items:

=====================================  =========  =========
Figure (sustained run)                 bench-1    bench-2
=====================================  =========  =========
``ingress_stall_cycles`` (goal 0)      1,354      5
``egress_cycles_per_beat`` (max 1.0)   0.9589     0.9589
=====================================  =========  =========

The five remaining stall cycles are not yet traced, and the goal stays open
in the pending list.

cycle-match-0
=============

The cycle-match script (``scripts/cycle_match.py``) builds the bench on two
revisions and compares the sustained run's output trace signature (every
output in every clk cycle), egress signature, cycle count and figures. It
was run twice on its first day:

- ``--base HEAD --new HEAD`` on 7c25780: MATCH, 24,518 cycles.
- ``--base ca5c610 --new 7c25780``: MISMATCH, as it must be, since the
  gather change above moves the stalls. The output signature over 26,106
  cycles became one over 24,518, and the stall figure fell from 1,354 to 5.

The gather change is functional, not a restructuring, so it has no
cycle-match record of its own. Restructured revisions are compared against
their predecessors from here on.

engines-5
=========

``NUM_ENGINES`` set to 5 on 7c25780 (a scratch branch, not merged), with
the bench as above: 16 of 16 items passed, but the sustained run stalled
the ingress for 270 cycles against 5 with six engines (egress 0.9589
either way). The cause was not traced further than the figure: with one
engine fewer, the ingress waits for a free engine more often on that run.
``NUM_ENGINES`` stays at 6, and the size is taken out of the units' own
logic instead.

cycle-match-1
=============

The size work on the context update, the ingress and the gather, each
revision compared with its predecessor on the sustained run (every output
in every clk cycle). Cells and flip-flops are those of each unit
synthesized alone at the slow corner.

========  ==============================================  ==============  ===========  ====================
Commit    Change                                          Cells           Flip-flops   Cycle-match
========  ==============================================  ==============  ===========  ====================
3709862   update: queue entries on their own clock        19,013 ->       5,150        MATCH bc4a950
          gates, held inverted                            11,317
c7f8f14   ingress: skid slots and queues gated, write     8,305 ->        2,677 ->     MATCH 3709862
          register inverted, beat lengths at the pins     5,296           2,616
fda7e35   gather: return queue of 4, one lane select,     34,981 ->       9,217 ->     MATCH bc4a950
          byte counts in the skid entries                 31,674          8,839
2fb124f   gather: header from the datagram's first cell   25,465          6,341        functional change
1f53f0c   gather: byte enables decoded before the mux     24,325          6,336        MATCH 2fb124f
a0ab1e1   gather: wide registers on their own clock       19,754          6,348        MATCH 1f53f0c
          gates
91c73e4   merge of the update and gather branches         \-              \-            MATCH a0ab1e1
========  ==============================================  ==============  ===========  ====================

2fb124f is the one functional change: the gather rebuilds a reassembled
datagram's header from the offset-0 fragment's cell, which the engines'
compare makes equal to the reference copy except for Payload Length and Hop
Limit, instead of reading the reference copy back through the lookup. The
lookup then no longer gives up an intake slot to header reads, and the
sustained run's five stall cycles, all in its 56-byte chain stretch, go:
``ingress_stall_cycles`` 5 -> 0, ``egress_cycles_per_beat`` 0.9589 ->
0.9666, 16 of 16 bench items passing.

route-0
=======

The first runs through the clock tree and routing, on the RTL before this
session's size work (about 110,000 synthesized cells), showed the bank-row
congestion that DR-7 predicted. Global routing put M6 over the bank rows at
77 to 92% of its 1,312 tracks, and detailed routing ended with 642
violations (311 on M6, 194 shorts) and unrouted nets at the outer ends of
the bank channels, where the router reported more nets than tracks. Most of
an earlier run's 5,011 violations sat at the register files' M4 pin edges,
which a run-time copy of their abstract with a full M4 obstruction cured.
With global routing given 10% of M6 in reserve instead of 25%, the guides
fit. These runs decided two things: the size work comes before any change
to the floorplan, and the register files' abstract stays.

final-1
=======

The flow from synthesis to GDS on the RTL after the size work (layout
commit d3166fa, the same flow inputs as main at 1309bfb), at 10 threads:
placement about 1.5 minutes, clock tree 1.2, global route 1.0, detailed
route 1.5, final stage and GDS merge under 1. The layout took about 8
minutes from placement to GDS; synthesis adds about 1.5.

- Synthesis: 77,037 cells, 30,873 flip-flops, 114 clock gates. Placement:
  97,094 cells without taps, 17,048 taps, utilisation 63% after repair.
- Scan: 16 chains of 1,919 to 1,920 flip-flops (30,715 in all), the 120
  ``reg_clk`` flip-flops at the head of chain 0 behind the lockup latch, the
  158 synchronizer flip-flops outside the chains. The final stage's chain
  report first stopped at chain 1, where repair had put a clock-type
  inverter on the chain; the trace now follows those cells too.
- Clock tree (DR-12), mean arrival at the final layout:

  ======  ==============  =======  ==========  =============
  Corner  Pins            Count    Mean (ps)   vs registers
  ======  ==============  =======  ==========  =============
  slow    registers       30,683   217.9       0
  slow    port registers  1,165    208.0       -9.9
  slow    macros          56       185.0       -32.9
  fast    registers       30,683   116.9       0
  fast    port registers  1,165    111.1       -5.8
  fast    macros          56       99.5        -17.5
  ======  ==============  =======  ==========  =============

  The macros lead the registers by 33 ps at the slow corner and 17.5 ps at
  the fast one, against the plan's 25 ps; their own spread is 115 ps. Hold
  repair added 7,753 buffers after the tree, and the final netlist holds
  14,437 in all, against DR-12's estimate of 8,000 to 16,000 without the
  lead.
- Global route (DR-7): no overflow. The guides crossing upright cuts every
  20 um give the peak use of each band:

  ============  =====  ======  ======  ======
  Band          Layer  Tracks  Peak    Peak %
  ============  =====  ======  ======  ======
  south row     M6     1,312   1,029   78.4%
  middle band   M6     2,698   1,588   58.9%
  middle band   M4     3,598   1,617   44.9%
  north row     M6     1,312   1,042   79.4%
  ============  =====  ======  ======  ======

  The router put 23% of the die above what detailed routing can fill, up to
  136% at the mouth of bank 2's channel, with every gcell edge still holding
  free tracks. Detailed routing then ended with no violation and no antenna
  fault, in 1.5 minutes.
- The flow's own report on extracted wires: setup +73.1 ps, hold -29.7 ps
  at the fast corner on the write data pins of buffer macros (bank 0 high,
  bank 2, bank 5 low). Sign-off's timing, which reads the macros' typical
  views at every corner, passes hold there (so-1 below); the difference is
  not yet explained, and the flow's figure is listed.
- SLVT: 9,273 of 114,223 cells (8.1%).

so-1
====

``signoff run --only slack,electrical`` on the first final-1 layout (before
the reset-pin buffers): the functional mode passed setup, hold, output
budgets, pulse width and period at every corner, with setup +27.5 ps
(``m_axis_tready`` to the egress byte enables) and hold +0.27 ps at the fast
corner (a key register into a key macro). Two items failed and were fixed
for the run after it:

- Shift mode: ``rst_n`` reached the ``reg_clk`` flip-flops as a core-clock
  path through the scan-mode reset bypass and missed by 3.2 ns, and
  ``reg_rst_n`` missed hold into its synchronizer by 31 ps. The shift mode's
  constraints now hold both reset pins inactive, as the tester does.
- Electrical: ``rst_n`` and ``reg_rst_n`` met logic with no buffer, since
  port buffering leaves them out. Each gets a buffer before global routing.

cycle-match-2
=============

The size work on the cell buffer, the cell manager and the lookup, each
revision matched against its predecessor on the sustained run, and each
merge against the main line before it. Cells are those of the unit
synthesized alone.

========  ==============================================  ==============  ===========  ====================
Commit    Change                                          Cells           Flip-flops   Cycle-match
========  ==============================================  ==============  ===========  ====================
51cfc3c   cell buffer: write and return data held         7,005 ->        2,670        MATCH bc4a950
          inverted                                        5,469
de2a97c   cell manager: free-list pointers step through   5,684 ->        1,213        MATCH 51cfc3c
          a shift-register sequence                       5,437
4e22e83   cell buffer: bank registers held inverted       5,389           2,670        MATCH de2a97c
50aff66   merge of the engine branch                      \-              \-            MATCH 25945ba
045977b   lookup: no unknown values in bubbles and way    28,479          8,149        MATCH bc4a950
          queries
ff406c7   lookup: way generation kept in the key table    24,215          7,135        MATCH 045977b
a1625eb   lookup: request fields wait in the result       24,253          6,907        MATCH 0d3db46
          queue from s1
cc990c2   lookup: carried key and image registers         19,187          6,907        MATCH a1625eb
          alternate polarity
642277d   merge of the lookup branch                      \-              \-            MATCH 50aff66
========  ==============================================  ==============  ===========  ====================

The whole block went from 109,929 synthesized cells (35,622 flip-flops) at
bc4a950 to 77,037 (30,873) at the merge of all five branches. Each unit's
revisions were also run through the twelve bench runs. Flip-flops moved
little: the units hold what their cycle behaviour needs, and most of the
saving came from clock gates instead of load multiplexers and from holding
registers inverted where the flip-flops have only an inverted output.

bench-4 and mut-2
=================

On main after the merges, with the register port's fix and the bench's two
changes (commits 6ecacce, 04aa0b3 and 5db0e7c):
``signoff run --only lock,design,bench,coverage,mutants -j 6`` passed every
item: bench 16 of 16, coverage 3 of 3, mutants 2 of 2 (both bars), in
about 29 minutes. ``ingress_stall_cycles`` 0, ``egress_cycles_per_beat``
0.9666. Eight mutants survived within the bars (mutants/mutants.csv); the
first run of the check (mut-1) had failed because the random-start resets
run judged an egress beat before the first reset reached the block.

route-1
=======

The flow's second shift on the final stage and the clock tree, merged into
main at d74261b, run once from synthesis to the final stage on the merged
branch (ffe9740, two runs of 4 threads side by side, 16 minutes in all):

- The final stage's timing now reads the extracted wires. Before, it
  extracted them but timed without them, which gave the false hold figure
  of -29.7 ps in final-1; with the wires, hold at the fast corner is +4.0 ps.
- After detailed routing a hook repairs setup and hold on the extracted
  wires. On these layouts it changed no cell, so it has not yet been seen
  to mend a failing one.
- Each macro clock now hangs on a tree net that reaches it at or before its
  aim, and 50 delay buffers bring the early ones to within 8 ps: the macros'
  arrivals at the slow corner span 352.6 to 422.1 ps (279.0 to 457.8 before),
  32.3 ps ahead of the registers at the slow corner and 16.3 ps at the fast.

======================  ========  ========  =========  ============
Stage (merged branch)   WNS (ps)  TNS (ps)  Hold (ps)  Hold buffers
======================  ========  ========  =========  ============
placement               +23.3     0         +4.2       \-
global route            -12.9     -12.9     +4.7       \-
detailed route          +30.0     0         +4.2       14,451
final, extracted        +25.3     0         +4.0       14,451
======================  ========  ========  =========  ============

The global-route miss is one path into ``u_cellbuf.row_data``, which the
routed layout meets. Global routing left 1,688 tracks over the router's
reduced capacity (543 on M6), with M6 over the bank rows at 79.0% (south)
and 78.6% (north), and detailed routing went from 19,891 violations to 0 in
13 rounds. The final layout has 114,328 cells and 16 chains of 1,919 to
1,920 flip-flops, and the floorplan check passed with no miss. The
``m_axis_tvalid`` reset path meets by 79.6 to 86 ps.

Tried and dropped: the cell buffer's read merge (1,024 ``row_data``
registers and 2,072 gates) held in a strip of the middle band. Overflow fell
to 404 tracks, but the M6 peaks over the rows did not (79.7% and 86.6%),
wire length grew from 2.28 to 2.90 million um, and global route ended at
-46.4 ps. Both 512-bit row registers sit in bank 1's channel, so three
banks' read data crosses each row on M6; merging the read data bank by bank
in the RTL, as DR-7 intends, would take about 1,000 nets off each row. That
is left for the next RTL change.

signoff-1
=========

The first whole ``signoff run signoff/reasm.toml -j 4`` (build folder
``signoff-whole-1``), on the final-1 layout after the reset-pin buffers and
the shift mode's reset case analysis (layout commit d3166fa). It started at
18:51 and had not ended when this record was written, so the checks below
are those it had finished; the rest are named at the end.

Passed: lock (2 of 2), size (2 of 2, 77,263 of the 170,000 planned cells),
structure (7 of 7, the one listed latch), design (14 of 14), grid (7 of 7),
LVS (7 of 7, metal and vias traced to the cells' pins, since the kit has no
LVS deck), placement (4 of 4), equiv (6 of 6), coverage (3 of 3), bench
(16 of 16), rtl (7 of 7), power (4 of 4), macros (23 of 23), parasitics
(3 of 3), slack (36 of 36: setup, hold, output budgets, pulse width and
period in both modes at every corner), corners (11 of 11), routing (5 of 5)
and gatesim (24 of 24: every bench run on the synthesized and the final
netlists from random starts). Antenna,
frozen and rebuilt were not applicable.

Failed, each listed in the pending list:

- ir: static drop 30.0% on VDD and 25.7% on VSS against 3%, worst at the
  register-file macros (``u_cellmgr.g_link[0].u_links.u_macro``, 210 mV;
  ``u_update.g_macro[1].u_state.u_macro``, 180 mV). The macro grid's straps
  stand 10.8 um apart and a register file is 8.36 um wide, which is the
  likely cause; it is not yet confirmed.
- electrical: 12 of 13. ``rst_n`` still meets logic with no buffer, though
  the flow now buffers it before global routing and ``reg_rst_n`` passes.
- crossings: 1 of 4. The register port's handshake and the configuration
  reset's return into ``clk`` had no entry; both are now listed in the
  configuration, which this run has not yet read. ``rst_n`` reaches 2,094
  clock-gate enables and flip-flops past its synchronizers, through the
  consensus term of the glitch-free scan-mode bypass that synthesis builds
  and that the functional mode's case analysis does not cut. The entry for
  the shift mode matched nothing, because sign-off searches the functional
  mode only, and was dropped.

Not finished when this record was written (about two hours in): drc,
clocks, sdc, constrained, exceptions, levels, goals, faults, record and
mutants.
The early check on the same flow (CI) passed sdc, constrained and
exceptions, and the mutants passed on their own in mut-2.

pdn-1
=====

A study of the power grid against signoff-1's static drop of 30.0% (VDD)
and 25.7% (VSS). Each candidate grid was built by the router's grid
generator on the final-1 layout, with the signal wiring left in place, and
solved by its static drop analysis with signoff-1's power of every instance
and sign-off's layer resistances. These are estimates for choosing a grid,
not sign-off figures. On the final-1 grid the estimate put the key tags
within 8 mV of signoff-1 and the register files far lower, so it ranks
grids but does not predict sign-off's figure at the register files.

The causes, read from the grid's shapes:

- A register file (8.36 um wide) got one M5 strap of each rail, and only
  one to three M6 straps that reached M7. A macro grid's straps end at the
  macro, and the core's M7 straps, 10.8 um apart, often miss it. Each
  register file draws 9.4 mW in sign-off (Liberty's power plus the
  specification's 2 mW), as much as a bank on a twelfth of its area.
- The key tags are stacked 1.1 um apart. A strap in a neighbour's 2 um halo
  is dropped, so the M5 straps ended at the inner M6 straps and three of the
  eight M4 supply rows of each tag joined nothing (37.5% of the pin, in the
  solver's own warning).
- Rows that end at a macro are fed from one side. Between facing register
  files the rails ran up to 10 um to the nearest M7 strap.
- Fed at bumps on a 40 um pitch, as the plan states, the M8 and M9 mesh
  (1.6 um straps, 20 um apart) added about 2.5% on its own.

The table below gives the estimate for each grid, fed at the bumps.

====================================================  =====  =====  ===============================
Grid                                                  VDD    VSS    Worst place
====================================================  =====  =====  ===============================
own register-file grid, tags' halo 0.5 um, M8 and     3.4%   3.5%   rows between register files
M9 2 um on 6 um, core M7 on 10.8 um
as above, core M7 on 7.2 um                           1.7%   2.1%   key tags, a bank channel's row
as above, core M7 on 9.18 um                          2.2%   2.4%   key tags, a bank channel's row
core M7 on 10.8 um with two more pairs between the    2.3%   2.5%   key tags, a bank channel's row
register files, finer tag straps (taken)
====================================================  =====  =====  ===============================

Layouts with the closer M7 pitches were also run, on an RTL whose reset
bypass was built from kit cells. None routed: the netlist change moved 600
of the cell buffer's 1,024 row registers from bank 1's channels into the
channels between the middle banks (x 200 to 215 um), the vertical
congestion there rose from 239 to 2,069 tracks over the router's reduced
capacity. Detailed routing stopped at 76 violations with M7 on 7.2 um, had
not closed after 40 minutes with M7 on 9.18 um, and was stopped at 5,081
violations in its fifth round with M7 on 10.8 um. A placement
region that held the row registers in bank 1's channels ended global
routing at -447 ps, with M6 in the middle band at 90%. The kit-cell bypass
was therefore set aside, and the layout keeps the netlist of route-1; which
of the M7 pitches would route with that netlist was not tried.

final-2
=======

The flow from synthesis to the final stage on the layout inputs of ddd7c30,
at 8 threads in about 15 minutes, and the final stage again at f65e20b,
which renames the 50 nets that shared a delay buffer's name. The synthesized netlist is byte for byte that
of route-1. New in the layout: the power grid of pdn-1, the reset pins'
buffers kept from repair, and the step after detailed routing that replaces
the core reset's scan bypass gate (an OA222 with the consensus term) with an
OA22 on the same nets and routes those nets again.

- Global routing left 2,133 tracks over the router's reduced capacity (none
  short of free tracks), with M6 over the bank rows at 78.9% (south) and
  79.6% (north) and 57.3% in the middle band; setup was -38.8 ps there.
- Detailed routing went from 19,961 violations to 0 in 17 rounds (166 s);
  the bypass replacement then left 28 and the next round 0. The repair on
  extracted wires added no cell.
- The final layout has 113,156 cells, 13,524 hold buffers (7,084 of them
  from the clock tree step), SLVT at 8.4% and 16 chains of 1,919 to 1,920
  flip-flops. Setup is +17.3 ps at the slow corner and hold +4.7 ps at the
  fast one, on extracted wires.
- Clock arrivals at the slow corner: registers 394.6 to 475.3 ps (mean
  416.5), port registers 10.2 ps ahead of the mean, macros 34.9 ps ahead
  (298.2 to 416.2 ps). At the fast corner the macros lead by 18.7 ps.
- The project's checks passed: floorplan and layout (62.05% at the
  floorplan, 64.11% placed, no miss), four-state simulation of RTL and
  netlist, scan shift through all 16 chains (1,984 cycles), SLVT share and
  the early check (sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3).
  The clock slew check was skipped, because the SDC sets no clock-path
  limit.

RTL freeze
==========

The RTL is frozen at 6ecacce, the last commit that changed rtl/,
macros/ or design.json; main carries the same RTL from there on. The
final-2 layout and the signoff-2 run are built from it. From now on an RTL
change needs a reason from a report, a review finding or a failing test,
named in its commit. Two such changes are known and not made: the cell
buffer's bank-by-bank read merge of DR-7, which route-1 and pdn-1 call for,
and a reset bypass built from kit cells, which pdn-1 set aside because the
netlist change moved the row registers into a channel that did not route.

signoff-2
=========

The second whole ``signoff run signoff/reasm.toml -j 4`` (build folder
``signoff/whole-2``), on the final-2 layout after its final stage at
f65e20b, with the grid fed at the bumps of ``signoff/reasm.power.toml``. A
first start on the same layout stopped in equiv at once, because the
netlist reader refused a net and a delay buffer of one name; f65e20b renames
those nets.

Passed: lock, size (77,263 of the 170,000 planned cells), placement,
structure (the one listed latch), design, grid, equiv, LVS (metal and vias
traced to the cells' pins; the kit has no LVS deck), parasitics, slack (36
of 36 in both modes at every corner), corners, power, rtl, coverage, bench
(16 of 16; ingress stalls 0, egress 0.9666 cycles a beat), exceptions,
constrained, sdc, macros, gatesim (24 of 24) and routing (5 of 5).

- ir: 2.64% on VDD and 2.70% on VSS against 3%, worst at the key tags
  (``u_lookup.g_key[1].u_tag_low`` and ``u_lookup.g_key[3].u_tag_high``),
  with VDD fed at 216 points and VSS at 192. The only failing item is the
  pending row of signoff-1, which this run shows to be closed.
- crossings: every crossing passes; the only failing item is signoff-1's
  pending row for ``reset/rst_n``, now closed by the bypass replacement.
- electrical: 11 of 14. The port buffers pass (signoff-1's row is closed).
  Slew failed in both modes at the slow corner: six pins of the replaced
  bypass gate's select net reached 0.3262 ns against 0.32 ns. final-3
  mends it.
- clocks: 15 of 16. Port skew in the functional mode at the slow corner is
  39.9 ps against 37.0 ps (5% of the period): 3 of the 1,195 port
  registers, worst ``u_cellbuf.return_select[2]`` at 461 ps against a mean
  of 421.1 ps. This stays open in the pending list.
- drc: 3 of 4. Rule V6.S.1-2-3 (45 nm between V6 cuts) has 54,143 markers
  in the 266 of 1,330 windows that the deck ran, first at (145.73, 202.23)
  um: the power grid's M6 to M7 via arrays at a cut pitch of 0.078 um.
  signoff-1 never reached drc, so the fault is as old as the grid. A wider
  cut pitch needs a new grid and layout, which has not been run.
- record: runs/signoff.csv has no row, since no run has used --record.

Mutants passed (2 of 2), goals passed (2 of 2), and levels and faults were
not applicable. Verdict: SIGNOFF FAIL, 23 checks passed; failed crossings,
ir and electrical (each only or partly on the stale pending rows above),
drc, clocks and record. Figures: setup +21.3 ps, hold +3.7 ps, 77,375
synthesized cells in the run's own count, 454.98 mW, 1.998 million um of
wire. The run took 8,353 s at -j 4. The excerpt of its report, without the
per-cell and per-path listings, is runs/signoff-2.txt.

final-3
=======

The flow at 0702e63 (which gives the bypass's
input drivers their SLVT twins) run from the routing stage on final-2's
placement, in a second checkout at 6 threads. Detailed routing repeated
final-2 exactly (19,961 violations to 0, then 28 to 0 after the
replacement), and the two input drivers became ``INVx1_ASAP7_75t_SL`` and
``BUFx4_ASAP7_75t_SL``. ``signoff run --only slack,electrical`` passed slack
36 of 36 (setup +21.3 ps, hold +3.7 ps) and every electrical item; the only
failing item was signoff-1's stale port-buffer pending row. The other
checks of signoff-2 were not repeated on final-3, whose layout differs from
final-2 in the Vt of these two cells alone.

views-1


``make views`` at commit 80232c5 on a copy of final-3's final folder, with
``-o build/reasm/final/reasm.def`` so that the flow was not run again, at 4
threads, then again from an empty views folder. Each step's time in the
second build and the size of what it wrote are given in the table below.
The read-back ran its four sessions side by side (``make -j4 views-check``).

==========================  =========  =========  ==========
Step                        Wall (s)   Peak (GB)  Output
==========================  =========  =========  ==========
GDS copy                    0.4        \-         207 MB
Abstract and netlist        4.7        0.9        6.1, 15.3 MB
Mode SDCs                   0.5 each   \-         6.1, 4.8 kB
Slow model and SPEF         29.6       1.7        3.4, 260 MB
Fast model and SPEF         30.5       1.8        3.3, 260 MB
Read-back, 4 sessions       224        2.1 each   \-
==========================  =========  =========  ==========

Each view was checked by hand against the final stage's files.

- LEF: ``MACRO reasm``, ``CLASS BLOCK``, ``SIZE 374.814 BY 345.06``, equal to
  the DEF's DIEAREA. It has 1,271 signal pins on the floorplan's sides
  (streams on M4 west and east, the rest on M5 south) and ``VDD`` and ``VSS``
  as full-height M9 straps. OBS covers M1 to M9 and the threshold layers. A
  first abstract with ``-bloat_occupied_layers`` blocked every layer over the
  whole die, keep-out included, and one with the default bloat kept the
  block's own keep-out obstructions on M1 to M5. The script now drops those
  five obstructions in its session, and the abstract leaves M1 to M6 open
  over the keep-out, with M7 to M9 still obstructed by the grid there.
- Liberty: both models have the clocks ``clk`` and ``reg_clk`` (clock pins
  with minimum period, pulse width and clock tree paths), 594 inputs with
  setup and hold to ``clk``, 43 to ``reg_clk``, 595 outputs from ``clk`` and 33
  from ``reg_clk``. ``rst_n`` and ``reg_rst_n`` have setup arcs only and
  ``scan_en`` and ``scan_mode`` none. ``m_axis_tvalid`` from ``clk`` at the
  first table point takes 604.0 ps late and 516.4 ps early in the slow model,
  363.0 ps and 303.1 ps in the fast one, and the minimum period of ``clk`` is
  722.2 ps and 507.7 ps, so each model holds its own corner.
- SPEF: the fast corner's file is byte for byte the final stage's SPEF. The
  slow corner's gives every one of the 120,480 nets the same total
  capacitance, and 19 nets split their RC networks differently (628 lines).
  A second build gave the same files, so the split follows the session's
  libraries and is not chance. ASAP7 has one set of extraction rules, so the
  extraction itself is the same at both corners.
- Netlist: equal to the final stage's past its first line (the writer's
  stamp). GDS: a copy, with top cell ``reasm`` over the die and the five
  macro cells empty.
- SDC: the generator failed as it must on a copy without the clock ports'
  driving cell and on one that names a clock port with ``rst_n``. The
  read-back passed in both modes at both corners. On a copy with one port
  misspelled, OpenSTA only warned (Warning 366) and exited 0, and the check
  failed on the warning.

The model sessions warn that the LEF gives V9 no resistance, so it is
guessed from the cut sizes (LPN-0085), and that path exceptions with
``-through`` or ``-to`` are left out of the models (LPN-0006). The first does
not change the result, because the fast SPEF equals the final stage's. The
clock arrivals at the registers came out 32.3 ps (slow) and 11.8 ps (fast)
earlier than the final stage's report, which drives the clock pin with the
SDC's BUFx4 and loads both corners in one session. Nothing here was run at a
chip, and ``reasm_eco`` has no views yet.
=======
cycle-match-3
=============

Two RTL changes after the freeze, each with its reason from the records:
the cell buffer's bank-by-bank read merge of DR-7, which route-1 and pdn-1
call for, and a reset bypass built from a kit cell, which signoff-1's
reset crossing failure calls for. Before them, each row register took the
AND-OR of its row's four banks in one level, so route-1 found three banks'
read data crossing each row side by side on M6 (79% over the rows). Now
each bank ORs its masked read data into the bus from the bank west of it,
from bank 0 (or 4) to bank 3 (or 7), and the row register takes the east
bank's merge. Each bank's merge is a net that synthesis keeps. The bypass
of each reset synchronizer is one instantiated ``OA22x2_ASAP7_75t_L``
computing ``(scan_mode | synced_n) & (!scan_mode | rst_in_n)``, with the
inverter on ``scan_mode`` left to synthesis, and the simulations take a
behavioural model of the cell.

The table below compares the revision with its predecessor. Cells and
flip-flops are those of the whole block synthesized at the slow corner with
the same script, the predecessor at ed6576e (the RTL of 6ecacce). The
frozen netlist's record (final-1) gives 77,037 cells for the same RTL.

========  ==============================================  ==============  ===========  ====================
Commit    Change                                          Cells           Flip-flops   Cycle-match
========  ==============================================  ==============  ===========  ====================
d722a51   cell buffer: read data merged bank by bank;     77,419 ->       30,873       MATCH 6ecacce
          reset bypass from one kit cell                  80,195
c6efe3f   synthesis keeps the merge nets and the          (with d722a51)  \-           \-
          bypass cells
========  ==============================================  ==============  ===========  ====================

The sustained run on the working tree of d722a51 against 6ecacce printed
the same lines on both sides:

.. code-block:: text

   FIGURE ingress_stall_cycles 0
   FIGURE egress_cycles_per_beat 0.9666
   egress trace signature decf9e4f over 17607 beats
   output trace signature 8102981005e6fa24 over 24521 cycles
   cycle-match: MATCH on +test=workload, every output in every cycle

The netlist was read back with the project's netlist reader. Each of the
4,096 merge nets (eight banks of 512 bits) is driven by one gate, an
``AND2x2`` at banks 0 and 4 and an ``AO21x1`` at the others, whose inputs
are the bank's own macro output, its select and, past the west bank, the
same bit of the previous bank's merge. Each merge net is read only by the
next bank's gate or by the row register's D pin. The cone of the row
registers grew from 2,068 cells (1,024 ``AO32x1`` and 1,024 ``AO221x1``
with their select buffers) to 4,110 (1,024 ``AND2x2`` and 3,072
``AO21x1``), and the area from 73,914.3 to 74,047.0 um². The other 734
added cells lie outside that cone. By its own estimate of the layout,
synthesis met the clock on this netlist with no margin, where it had missed
it by 303 ps before and then optimized only what was in reach, so it built
the rest differently. Its reports give a worst slack of -374.0 ps against
-580.9 ps before, both with ideal clocks and wires by fan-out. Each of the three reset synchronizers has
``u_resets.*.u_bypass`` of ``OA22x2_ASAP7_75t_L``, with ``B1`` on one
``INVx1_ASAP7_75t_R`` of ``scan_mode``, and no ``OA222`` drives a
``rst_out_n`` net.

OpenSTA on the synthesized netlists, at the slow corner with the
functional constraints, ideal clocks and no wires, gives these arrivals at
the row registers:

==========================================  ========  ========
Path (ps)                                   Before    After
==========================================  ========  ========
bank 0 macro output to ``row_data[0]``      279.1     373.1
worst, from a read select register          419.3     422.9
==========================================  ========  ========

The bank 0 macro path spends 133 ps in four gates of the 430 ps that
section 10.1 of the plan allows after a macro, leaving the rest for the
row's wire, which this run does not measure.

Also run on these commits: the lint target (the same 13 warnings as
before, none in the changed files), ``make function`` (lock 2 of 2, design
14 of 14, bench 16 of 16 in 385 s), the four-state simulations of the RTL
and of the synthesized netlist (both FOUR-STATE PASS, and the RTL's fails
without the new cell model), and the equivalence script on the synthesized
netlist, which proved it equal to the RTL in 50 s. That proof runs with
the glitch rule off for the two clocks, so it looked for no glitch on the
resets.

Not run: the layout, the sign-off checks past design and bench (crossings,
gatesim, coverage and mutants among them) and the global-route guides that
DR-7 is judged by. Sign-off searches crossings in the final netlist only,
so the kit-cell bypass has not yet been through its reset crossing check.
The layout's step that replaces an ``OA222`` bypass after detailed routing
matches no gate in this netlist (read from the script, not run). pdn-1 saw an earlier kit-cell bypass move the
row registers into channels that did not route; whether this netlist
routes is for its first layout to show.

eco-rtl-1
=========

The ECN revision's RTL and testbench patches, applied by ``make eco-src`` to
a copy of the frozen tree, and run with the frozen scripts. No layout was
made.

- Lint (``make eco-lint``) gave the same 13 warnings as ``make lint`` on the
  frozen RTL, and no new one.
- ``signoff run signoff/reasm_eco.toml --only lock,design,bench -j 4``
  passed lock, design (14 of 14) and bench (16 of 16), verdict SIGNOFF
  PARTIAL, in 16.7 s of simulation for the twelve runs. The configuration
  ran although its DEF and GDS do not exist yet, because these checks read
  the sources alone. The sustained run printed ``FIGURE
  ingress_stall_cycles 0`` and ``FIGURE egress_cycles_per_beat 0.9666``.
- The frozen RTL with the patched testbench, built with Verilator by hand,
  printed the same output trace signature on the sustained run
  (``8102981005e6fa24 over 24521 cycles``, egress ``decf9e4f over 17607
  beats``), so the revision matches the frozen RTL cycle for cycle there,
  with every output compared.
- On the frozen RTL the patched testbench fails drops (30 failures, where
  the run stops), spacing (17) and context (21, then the watchdog), each
  first in the ECN cases after every frozen case had passed. Its
  resets runs pass there, because the frozen RTL keeps no aggregate. A
  faulty copy of the revision, in which an opening fragment keeps the
  aggregate read from the macro and the initialisation leaves bits 58:56
  alone, failed context (30, first at the reuse of a discarding way),
  resets with seed 5 (30, first ``ecn after reset0``) and resets from a
  random start with seed 2 (14, first ``ecn after power-up0``, then the
  watchdog). The faulty copy was not committed.
- ``make eco-model-test`` passed 126 tests.
- The four-state simulation of the checks, on the copy's RTL with the same
  testbench, passed (1,032 ``clk`` samples, 14 egress beats after reset).
- ``make eco-synth`` gave 78,520 cells, 30,896 registers and 73,982.2 um2,
  against 77,419 cells, 30,873 registers and 73,914.3 um2 for the frozen RTL
  with the same script. Its estimate met the clock with 0 ps to spare, where
  the frozen RTL's missed it by 303 ps; both are synthesis estimates. The
  register comparison (``make eco-registers``) is given below. No register
  was renamed.

==================================================  =======  ========================
Registers                                           Count    Change
==================================================  =======  ========================
``u_update.u_send_fifo.g_entry[0:15].value_n[74]``  16       added, CE flag
``u_gather.g_job[0:3].entry[64]``                   4        added, CE flag
``u_gather.read_desc[62]``                          1        added, CE flag
``u_gather.u_reads.store[0:2][62]``                 3        added, CE flag
``u_gather.u_reads.head_data[62]``                  1        added, CE flag
``u_lookup.s5_unfrag[13:12]``                       2        removed, no load left
==================================================  =======  ========================

An equivalence run of the frozen RTL against the patched synthesized
netlist, meant to list the registers whose function changed, ended
undecided after 240 s: no relation was found between the registers, and 394
had no partner. The list of changed registers in the kayagum-reasm ECN ECO
Plan, section 3.4, therefore rests on the RTL change and the register
comparison, and is not confirmed by a proof. Coverage, mutants, gate
simulation and every layout check were not run.

eco-1
=====

The first run of ``make eco`` on copies of the frozen final and synthesis
folders (``ECO_FROZEN=build/frozen``, frozen database of main at 959ac26, 4
threads), with the ECN patches of commit 4bf5e6f. It stopped in the final
stage, because the router left the patched gather unrouted.

The netlist comparison matched the patched synthesis to the frozen one by
random simulation (4,096 patterns a net, equal values and equal supports)
rather than by structure, because a fresh synthesis of the patched RTL
remaps far more than the change. Compared by structure, 13,898 endpoints
differed and the copy needed 32,180 cells. By value, 160 endpoints
differed. Copying their fan-in gate by gate then needed 213 cells, most of
them for the gather's rotation network behind ``g_item``. Replacing a frozen
net at every load where the change enters (accepted only when simulation
shows that it mends changed endpoints and breaks none) brought this to 101
cells. The edit list and the database edits gave the figures in the table
below.

====================================  ==========================================
Figure                                Value
====================================  ==========================================
Endpoints with a changed function     160 (96 of them ``g_item`` bits 13:12 of
                                      each lane position)
Frozen nets replaced at every load    13
Frozen gates kept with new inputs     3
Logic cells added                     76 (12 of them inverters)
Flip-flops added                      25, as listed in the ECO plan
Cells added                           101, limit 150
Cells removed                         5, left without a load
Pins and loads rewired                315 and 32
New cells moved by legalization       26 over up to 12.8 um; no frozen cell
                                      moved
Clock leaf of each new flip-flop      its own clock gate's nearest leaf,
                                      driver 1.1 to 27.1 um away
Scan insertion                        ahead of the nearest ``clk`` scan
                                      flip-flop, 0.4 to 1.9 um away
Chains                                16 of 1,919 to 1,937 flip-flops
Wires destroyed                       190 of 291 touched nets
Router violations left                8,195 after three rounds
====================================  ==========================================

The detailed route did not close. It started from 8,788 violations and
stopped at 8,195 when the count no longer fell (DRT-9910). The frozen
database, read the same way, checks with no violation, so the violations
come from the patch. They lie mostly in the gather (3,250 in one 40 um
square at x 280 to 320 um, y 160 to 200 um) and in the lookup (1,367), and
are shorts (5,810) and end-of-line rules (1,894) on M2 to M4. A full global
route before the incremental one, and the frozen layer settings, did not
change the count. The likely cause is the 13 replaced nets. Each moves every
load of a frozen net in the gather's rotation network onto a new net, so
whole fan-outs of the packing network are routed again in the most crowded
part of the block. Patching the rotation with two OR gates ahead of it, on
the two lane 0 bits alone, would touch far fewer wires.

The final stage then stopped as it must: the extraction refused the layout
(``RCX-0577 3287 faults of the layout``), so no final folder, timing, GDS or
limit check of the ECO layout exists. The hold repair step is not written
yet, since no parasitics were available to show whether it is needed.

The following were not run or not checked: setup and hold timing of the
patched database at either corner, clock slew at the new sinks, antenna
checks, the scan shift simulation through the patched chains, a
simulation of the patched netlist against the patched synthesis, sign-off
(``signoff/reasm_eco.toml``) and the views. The limit check
(``scripts/check_eco.py``) passed its good case and failed its bad one in
tests/test_check_eco.py, and was not run on an ECO layout.

