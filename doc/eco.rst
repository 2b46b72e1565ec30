.. ============================================================================
.. eco.rst
.. Plan of the ECN revision's functional ECO
.. ============================================================================

=============================
kayagum-reasm ECN ECO Plan
=============================

1. Change
=========

The ECN revision of kayagum-reasm changes three functions of the frozen
design, whose netlist and routed database are fixed. The header compare
stops comparing the ECN field (packet byte 1 bits 5:4), the context update
keeps a per-datagram ECN aggregate in the three reserved context bits (58:56)
and discards a datagram that mixes Not-ECT with ECT fragments, and the gather
writes CE into the rebuilt header when any fragment carried CE. The rules are
given in the kayagum-reasm Plan, section 11, and the outcomes at the ports in
the kayagum-reasm Interface, section 6.1. Ports, register map, macros, clock
tree, outline and pins do not change.

The requirement speaks of the engines' compare. In this design the compare
of a fragment with its reference copy is made in the lookup's stage s5 (Plan,
section 4.3), on the header image that the engine extracted, so that is the
compare that changes.

The frozen RTL, testbench, model and scripts are not edited. The revision's
RTL, model and testbench changes are patches in eco/, which ``make eco-src``
applies to a copy of the tree in build/eco/src, in name order and without
fuzz. The layout change is a script on the frozen routed database, and the
revision has its own sign-off configuration (section 6).

2. Limits
=========

The ECO is held to the limits in the table below.

======================================  ==================================================
Limit                                   Value
======================================  ==================================================
Cells added                             at most 150
Instances moved                         under 1%, so at most 1,131 of the 113,156 instances
                                        of the routed netlist (run final-2), taps and fill
                                        aside
Macros                                  unchanged in name, place and orientation
Clock tree                              unchanged: no clock cell added, removed, resized
                                        or moved
New flip-flops                          on existing clock leaves and existing scan chains
Timing, electrical, layout, function    the frozen design's limits, unchanged
======================================  ==================================================

3. Design of the Change
=======================

3.1 Aggregate in the Context Word
---------------------------------

The aggregate is kept in context bits 58:56 (kayagum-reasm Plan, section
11.1). The frozen netlist already holds registers for them in the U4 state
register, the U5 result and the U6 write copy (``u_update.u4_state[58:56]``,
``u_update.u5_state[58:56]`` and ``u_update.u6_state[58:56]`` in a synthesis
of the frozen RTL), and the U3 read multiplexer and the macro write data carry
them, because the macro's read data is not known to be zero. The aggregate
therefore needs no new register.

Its next value is written by U4 as

.. code-block:: text

   ecn_next = open_rules ? (stored OR fragment flags) : stored

where ``stored`` is the aggregate of the context word that U4 works on. A
fragment that opens a context works on the fresh word of U3, whose aggregate
is 000, and the initialisation after a core reset writes 000 into every
context, so a context that is used again after a release, a timeout or a reset
never sees the flags of its earlier datagram. ``open_rules`` is the frozen
term that admits a fragment to the reassembly rules: the context is open and
of the fragment's generation, and the fragment is neither atomic nor dropped
early.

Because the aggregate is part of the context word, it reaches a fragment of
the same context by the frozen forwarding paths, as the table below shows. No
multiplexer is added for it.

=======================  ======================================================
Same-context spacing     Source of the aggregate at U4
=======================  ======================================================
1 cycle                  U4 bypass of the word from ``u5_state``
2 cycles                 U3 forwarding from ``u5_state``
3 cycles                 U3 forwarding from ``u6_state``
4 cycles or more         context-state macro
=======================  ======================================================

3.2 Fragment Codepoint
----------------------

The fragment's codepoint travels from the lookup's s1 to U4 in bits 1:0 of
the registers that carry a drop cause, while the fragment is not dropped
(kayagum-reasm Plan, section 11.4). A new 2-bit field on that path would need
16 flip-flops in the lookup's result slots, 16 in the update's result queue,
their read multiplexers and the stage registers, about 90 cells. The cause
bits exist in every one of those registers in the frozen netlist, and no
logic reads a cause without its drop flag. U2 decodes the codepoint into
``fragment_not_ect`` and ``fragment_ce`` and gives an atomic fragment neither
flag, so an atomic fragment that U2 drops for its cells keeps the code
``NO_CELLS``.

3.3 CE Flag to the Gather
-------------------------

The CE flag of a datagram to be sent is new state that has no spare register.
It is added as the top bit of the send queue's entries, each on its entry's
own clock gate, passes to the gather beside the send request, and is added as
the top bit of the gather's job entries and read descriptors. Every new bit
is the top bit of its word, so the frozen registers keep their names and
indices. The read queue ``u_reads`` is as deep as the buffer's read latency
(4), which is a head register and three store entries. The flip-flops are
listed in the table below, as a synthesis of the patched RTL shows them.

==================================================  ==========
Register                                            Flip-flops
==================================================  ==========
``u_update.u_send_fifo.g_entry[0:15].value_n[74]``  16
``u_gather.g_job[0:3].entry[64]``                   4
``u_gather.read_desc[62]``                          1
``u_gather.u_reads.store[0:2][62]``                 3
``u_gather.u_reads.head_data[62]``                  1
Total                                               25
==================================================  ==========

The gather sets bits 13:12 of output lane 0 to 11 when the flag is set, in
the first cell's low half, where Payload Length is patched. That half is
always read at rotation 0. The path starts at the cell buffer's output
register, not at a macro.

3.4 Changed Registers
---------------------

The registers whose next-state function changes keep their names. They are
listed in the table below with the logic that the change adds to their
fan-in.

.. list-table::
   :header-rows: 1
   :widths: 36 10 54

   * - Registers
     - Unit
     - Fan-in change
   * - ``u_lookup.s6_mismatch``
     - lookup
     - bits 13:12 of lane 0 leave the difference OR
   * - ``u_lookup.s1_fields[54:53]`` (cause bits 1:0)
     - lookup
     - request image bits 13:12, zero for a dropped or atomic request
   * - ``u_lookup.u_queue.head_n[71:67]`` (cause)
     - lookup
     - the request's cause also when neither engine nor lookup dropped
   * - ``u_update.u3_drop_cause[1:0]``
     - update U2
     - ``fragment_ce`` and ``fragment_not_ect`` in the last cause code
   * - ``u_update.u5_state[1:0]``, ``u5_discard``, ``u5_complete``,
       ``u5_key_valid``, ``event_valid``, ``event_code[2]``
     - update U4
     - ``ecn_mix`` joins the discard term, and ``MISMATCH`` follows
       ``INTERVALS`` in the cause order
   * - ``u_update.u5_state[58:56]``
     - update U4
     - the next value of section 3.1
   * - ``u_gather.g_item[0:5].entry[64k+13:64k+12]``, k = 0 to 7
     - gather
     - forced to 11 when the returned read's CE flag is set, in return lane
       0, which the rotation can place in any of the eight lanes
   * - ``u_lookup.s5_unfrag[13:12]``
     - lookup
     - no load left; kept in place on its scan chain

The list follows from the RTL change. An equivalence run of the frozen RTL
against the patched synthesized netlist, made to confirm it, ended undecided
(run eco-rtl-1). The ECO's edit list confirms it by proof (section 5, step
3): 166 register, macro and port inputs change between the frozen and the
patched synthesized netlists, six of which only the proof shows, and every
other input that simulates equal is proved equal (run eco-8).

3.5 Cells and Flip-Flops
------------------------

The ECO adds only the logic that the changed registers need beyond the
frozen gates that still serve them (section 5). The estimate is given in the
table below, in cells as placed, gate by gate from the change.

==================================================  ==========  ===========  =====
Change                                              Flip-flops  Logic cells  Total
==================================================  ==========  ===========  =====
Compare mask                                        0           0            0
Codepoint into the s1 cause bits                    0           2            2
Head cause select                                   0           1            1
U2 decode into the last cause code                  0           4            4
U4 ``ecn_mix`` and its gate into the discard OR     0           3            3
U4 cause order (``event_code`` bit 2)               0           1            1
U4 aggregate next value                             0           3            3
U5 CE flag into the send entry                      0           1            1
Send queue, 16 entries and read multiplexer         16          10           26
Job queue, 4 entries and read multiplexer           4           3            7
Read descriptor and read queue                      5           8            13
Lane 0 patch                                        0           2            2
Buffers, hold cells and antenna diodes              0           25           25
Total                                               25          63           88
==================================================  ==========  ===========  =====

The compare mask removes two XOR gates and one input of the lane's OR, which
are not counted. The estimate leaves 62 cells of the limit. The layout on
final-12 (eco-19) adds 248 cells (177 in the proved edit list, 25 of them
flip-flops, and 71 added by timing repair), over the limit of 150,
which is an open item (signoff/pending, eco-cells). The edit list copies
the patched synthesis wherever the frozen netlist has no equal net, and
the update's changed registers need more gates than the estimate, because
the event code and the loop's registers are copied whole from the patched
synthesis (section 4). A full synthesis of the patched RTL is not a measure
of the ECO: it gave 1,101 cells and 23 registers more than the frozen RTL's
with the same script (run eco-rtl-1), because it maps the whole design
afresh. The new cells are placed in the whitespace near their units, and
the aim is that no frozen instance moves, against the limit of 1,131.

4. Timing
=========

Only U4 gains logic inside the one-cycle loop. ``ecn_mix`` is one AND-OR gate
of the bypassed word's bits 56 and 57, which load nothing else in the loop,
and of the fragment's flags, which come from U4 flip-flops. In the ECO it
joins the discard OR through a new gate together with the registered early
terms (``u4_cells_missing`` and ``u4_too_long``), so the gate fed by the
interval compares keeps its cell and its input pins and the loop's longest
path does not change. The aggregate's next value is one AND-OR gate a bit on
a path that ends at ``u5_state[58:56]`` without passing the compares.

The lane 0 patch adds one gate on two bits between the cell buffer's output
register and ``g_item``, a register-to-register path. The other additions are
short paths between registers.

The layout shows where these statements fail. The edit list copies the
patched synthesis gate by gate, and there the discard term and the cause
order do not stay apart from the compares. ``event_code[2]`` now depends
on the loop's late compare terms, because ``MISMATCH`` ranks below
``INTERVALS`` and a datagram that no other term discards takes it, so its
data net is replaced by a copy of about 44 gates, whose first gates the
loop's other changed registers share. On the placement's wires these paths
read down to -174.4 ps before repair (eco-19). One gate on the frozen data net of a
loop register, fed by new nets, does not help here, since those nets are
copies of the same late terms (run eco19-t1).

Registers whose frozen paths leave room take one new gate on their frozen
data net instead, fed by frozen nets or by copies of patched nets (section
5, step 3). These are ``u_update.u3_drop_cause[1:0]``,
``u_update.u5_state[58:56]`` and ``u_lookup.s1_fields[54:53]``, with 99 to
307 ps of setup at the slow corner in final-12.

Timing repair then sizes the new cells, swaps their threshold voltage and
rebuilds the copied cones, with area priced low against period because the
ECO counts cells and not area, and adds buffers only after that (section
5, step 7). The update's copies keep the worst path of the revision, at
``u_update.event_code[2]``, with +1.6 ps of setup at the slow corner in the
final stage of eco-19.

5. Database Patch
=================

The ECO starts from the frozen routed database, which ``make`` rebuilds from
the frozen sources, and changes it as little as the logic allows. Every
count and slack of the ECO is taken from that one database. The steps are as
follows.

1. ``make eco-src`` builds the patched tree and ``make eco-synth`` synthesizes
   it with the frozen script and settings.
2. The changed registers of section 3.4 and the registers of section 3.3 are
   confirmed in the routed netlist of the frozen database.
3. For each changed register the patched and frozen fan-in are compared gate
   by gate, from the register back to registers, ports and macro pins. Frozen
   gates that compute a function the patched fan-in still needs are kept and
   reconnected, and only the gates of section 3.5 are added, with an ``eco_``
   prefix. A frozen gate that drives nothing afterwards is removed, except
   for flip-flops, which stay on their scan chains. The edit list is written
   out and its cells are counted against the limit before any placement.

   The edit list is built in five ways, tried in this order for each
   changed register:

   - for the registers that the make settings name (``ECO_ENDPOINT``), one
     new gate on the register's frozen data net (AND, OR, NAND, NOR, AND3,
     OR3, AND-OR or OR-AND) with one or two other nets, frozen nets or
     copies of patched nets, where that gives the patched function. The
     change at such a register is rare on random values, so candidates are
     judged on about 240 values that the solver draws where the two
     functions differ and where each is 1 or 0, ranked by the cells that
     their copies add (counted by a trial copy for the 12 best), and proved
     in that order, a counterexample joining the values for the next pick;
   - one new two-input gate on the register's frozen data net and one other
     frozen net, where that gives the patched function;
   - a constant in place of a frozen gate that reads an input which the
     patched function no longer reads (the compare mask);
   - a frozen net replaced by a patched net, at all its loads if every
     register behind it is a changed one, else only at the load pins whose
     registers all change (the lane 0 patch ahead of the rotation);
   - the patched fan-in copied gate by gate, down to frozen nets that
     compute the same function.

   Candidates are proposed by the values that the nets take over 8,192
   patterns of the register, macro and port values, in eight blocks that set
   a value to one with probabilities from 1/64 to 63/64. No match is taken on
   simulation alone. Each reused net, each layout pin that stands for a
   frozen net and each new gate on an endpoint is proved equal to its patched
   net by a SAT solver, with the register, macro and port values as free
   inputs, and a counterexample becomes a pattern. The changed registers
   themselves are found the same way: every endpoint that simulates equal is
   proved equal, in batches of 64. When the list is complete it is applied to
   a copy of the routed netlist, and every changed endpoint and every
   endpoint behind an edit is proved equal to the patched synthesis. If one
   differs, its counterexample joins the patterns and the list is built
   again, in at most eight rounds. A list that is not proved in full fails
   the build.

   A frozen gate is found in the layout by its instance name, which the
   frozen synthesis gives both netlists. Timing repair in the frozen flow
   turned the input of some inverters round, so an instance of the same
   name can carry the complement there, which the proof of each layout pin
   rules out.
4. Filler cells are removed. New cells are placed at the centre of their
   drivers and loads, and a gate whose only load is a register's data pin
   is placed beside that register. A new flip-flop is placed beside the
   sink of its clock leaf that stands nearest to the leaf's driver, so its
   clock wire stays inside the leaf's spread (placed at the centre of its
   data nets, a flip-flop of eco-18 joined its leaf 36.3 um from the driver
   and broke the clock-path slew limit). Every frozen instance is locked
   while the new cells are legalized.
5. Each new flip-flop is clocked from the gated clock net of its neighbours
   (the send queue entry's, the job entry's or the gather's clock gate) and
   stitched into a chain just ahead of the nearest ``clk`` flip-flop on its
   own leaf net, or of the nearest on any leaf where its leaf has none. The
   frozen chains keep a leaf's flip-flops together, so both new shift hops
   then stay on one leaf, where the clock skew between them is small. In
   eco-19 all 25 new flip-flops found a neighbour on their own leaf. The 16 chains
   hold 1,919 or 1,920 flip-flops in the routed netlist, so 25 more keep them
   within the 10% balance. No clock cell is added.
6. Routing is incremental. Every net whose pins changed in any way (a load
   added or removed, a driver changed, a new net), found by comparing each
   net's pins before and after the edits, loses its wires and is routed
   again. A clock leaf that gained a sink is among them and keeps its
   routing rule, while the other clock wires stay in place. The router reads
   the timing views and constraints, as in the frozen route step, because
   without them it does not close a route in the gather. Should the
   incremental route not close, every net is routed afresh on the same
   placement. The router cures antenna violations in the same step, and any
   diode counts against the limit.
7. Setup and hold are repaired twice with every frozen instance dont-touch
   and locked: before the route on wires estimated from the placement, at a
   20 ps setup margin, and after it on the extracted wires, where the frozen
   nets on the paths through new cells that still fail may be buffered too.
   Each setup repair first sizes the new cells, swaps their threshold
   voltage and rebuilds the copied cones, with 1% of period priced at 30%
   of area, and buffers only what is left (eco19-t3: 265 cells against the
   289 of eco-18, on the same edit list). Hold repair keeps the frozen
   flow's margin of 10 ps in hand at the ends that miss. Only new cells are
   resized, and only nets that are routed again get buffers. The nets of
   every new cell are then routed again. A rebuilt cone can take new cells
   out, so the new cells are counted again, and checked against the limit,
   after each repair. Filler cells are inserted again.

   The ECO's session loads both corners and reads the SDC before any
   parasitics, so the port budgets' reference register, which the SDC picks
   as it is read, is picked across both corners, and port paths read far
   worse than in sign-off, which reads one corner at a time (final-9's
   egress ready input: -23.1 ps against +2.8 ps). No edit reaches a port,
   so the session leaves port paths out of its setup view (a false path
   there, in that session only); the final stage's report and sign-off time
   them as ever.
8. After the last route the session times the routed wires, and every new
   cell on a path that ends less than 15 ps above zero takes the SLVT cell
   of its function and size. Both cells have the same pins and
   obstructions, so no wire changes and no cell is added. The aim covers
   the 12 ps by which sign-off's extraction read a new path slower than
   this session (run eco-18).
9. The final DEF, GDS, netlist and parasitics are written under build/eco/.
   ``make eco-verify``, part of ``make eco-check``, simulates every register,
   macro and output port input of the final netlist against the patched
   synthesis on two other draws of the same kind, and fails on any
   difference. The sign-off run of section 6 follows, whose equivalence and
   RTL checks prove the same by formal means.

6. Sign-Off
===========

The revision has its own configuration, signoff/reasm_eco.toml, under the
name ``reasm_eco``. It includes the same locked limits and power file as the
frozen design and names the patched tree's design description, which
``make eco-src`` writes with the copy's RTL, testbench and model. Its
equivalence reference is the patched synthesized netlist, and sign-off's RTL
check proves the final netlist against the patched RTL. Modes, macros, scan,
structures and crossings are those of the frozen configuration. The layout
files that it names are written by the ECO, and until then a run of the
configuration stops at them.

The ``[frozen]`` table compares the final layout with the frozen final DEF,
with the settings in the table below.

=============  =================================================================
Key            Value
=============  =================================================================
``start``      build/reasm/final/reasm.def, the frozen routed design
``keep``       ports, pins, pin_order, outline, clock_tree and logic
``except``     the changed registers of section 3.4, the new flip-flops of
               section 3.3 and the ``eco_`` cells
``reason``     the change of next-state logic, and the flip-flops added on
               existing gated clock nets and scan chains
=============  =================================================================

``placement`` is not kept, because gates that drive nothing are removed. The
limits that sign-off does not measure (cells added, instances moved, new
flip-flops on existing clock nets and chains) are measured by a script of the
project, which compares the final DEF with the frozen one. The scan shift
simulation, the four-state simulation and the clock slew check run on the
revision as on the frozen design.

7. Verification
===============

The patches are applied in name order: the model (10), the RTL (20) and the
testbench (30). ``make eco-model-test`` runs the frozen model tests and the
revision's on the patched tree. The testbench patch adds the cases of the
kayagum-reasm Interface, section 6.1, to the existing runs, so the bench
keeps its twelve runs. They are listed in the table below.

=================  ============================================================
Run                ECN cases
=================  ============================================================
``drops``          agreeing and accepted mixes, the offset-0 fragment last,
                   Not-ECT with ECT(0), ECT(1) or CE in both orders and on the
                   completing fragment, a mix with each other discard term, a
                   mix at a discarding datagram, fragments dropped alone in a
                   Not-ECT datagram, atomic fragments beside an open datagram
                   with their key, and the Traffic Class bits next to the ECN
                   field still compared
``spacing``        a mix and a CE flag at same-context spacings of 1 to 4
                   cycles, and a mixing duplicate behind a complete datagram
``context``        a context used again after a release and after a timeout
``resets``         datagrams after power-up from a random state and after a
                   core reset in mid-datagram, with the same key
=================  ============================================================

The frozen testbench's header fault flipped packet byte 1 bit 5, an ECN bit.
It now flips bit 6, a Traffic Class bit outside the ECN field, so that the
fault still expects ``MISMATCH``. With this testbench, whose sustained run
carries one codepoint per datagram, the revision's RTL must match the frozen
RTL cycle for cycle on the sustained run, with every output compared.

In run eco-rtl-1 every bench run passed on the patched tree, the sustained
run printed 0 ingress stall cycles and 0.9666 egress cycles per beat, and its
output trace matched the frozen RTL's under the same testbench. The ECN cases
fail on the frozen RTL, and the reuse and reset cases fail on a copy whose
aggregate is not cleared.

8. Known Limits
===============

The following weaknesses are known from the design of the change and are
not removed by it.

- ``MISMATCH`` counts both the fragments that differ from the reference copy
  and the datagrams discarded for an ECN mix, so the two cannot be told apart
  at the register port.
- A datagram that mixes ECT(0) and ECT(1) leaves with the offset-0
  fragment's codepoint, so an end system that gives the two different
  meanings loses the other one.
- The drop cause registers carry the codepoint for fragments that are not
  dropped, so they toggle more than in the frozen design. On the sustained
  run the revision's power is 451.7 mW against the frozen design's 451.6 mW
  (signoff-10-e, signoff-10-r).
- No testbench case combines a mix with ``NO_CELLS``, which needs the cell
  buffer run dry in mid-datagram. The rank of the mix below ``NO_CELLS`` rests
  on the model tests and the RTL's cause order.
- The ECO layout on final-12 adds 248 cells against the limit of 150
  (eco-19). Its edit list copies the patched synthesis wherever the frozen
  netlist has no equal net, so its size follows how far two syntheses of
  nearly the same RTL differ. On final-12 the event code's data net is
  copied whole (44 cells), because it now depends on the loop's late
  compare terms and the frozen netlist holds no net of them alone, and its
  paths need 71 repair cells.
- The event code's path through that copy ends 1.6 ps above zero at the
  slow corner in the ECO's final stage, the revision's worst.
- The edit list's proof treats the register, macro and port values as free
  inputs, so it proves more than the revision needs: a patch that is right
  only for the reachable states, such as one that keeps the event code's
  frozen value where no valid event is written, is not found.
- The frozen check's except list names the 23 flip-flops that the new
  flip-flops are stitched ahead of. A change of the ECO's placement or of
  the frozen chains can change them, and the list must then be written
  again.
