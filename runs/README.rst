=====
Runs
=====

Each row below is one run of the flow or the bench that decided
something. Figures are those printed by the run named in the row.

==========  ===================  ==========  ========  ==========  ========  ========  =========  =====================================
Run         Stage reached        WNS (ps)    TNS (ns)  Hold (ps)   Overflow  DRC       Area       Cells
==========  ===================  ==========  ========  ==========  ========  ========  =========  =====================================
place-1     placement            +15.6       0         +1.0 (FF)   not run   not run   62.6 %     105,663 synthesized, 130,651 placed
place-2     placement            -1850.7     -1.87     +0.1 (FF)   not run   not run   62.6 %     see record
==========  ===================  ==========  ========  ==========  ========  ========  =========  =====================================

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
