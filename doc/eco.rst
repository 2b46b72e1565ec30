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

3.1 Reserved Bits
-----------------

The frozen netlist already holds registers for context bits 58:56 in the U4
state register, the U5 result and the U6 write copy, and the U3 read
multiplexer and the macro write data carry them. Synthesis keeps them because
the macro's read data is not known to be zero. A synthesis of the frozen RTL
at ed6576e, made for this plan with the frozen script and settings, lists
``u_update.u4_state[58:56]``, ``u_update.u5_state[58:56]`` and
``u_update.u6_state[58:56]``. The aggregate therefore needs no new register,
and its forwarding for same-context spacings of 1 to 4 cycles is the frozen
one.

3.2 Fragment Codepoint
----------------------

The fragment's codepoint travels from the lookup's s1 to U4 in bits 1:0 of
registers that carry a drop cause, while the fragment is not dropped (Plan,
section 11.4). A new 2-bit field on that path would need 16 flip-flops with
load multiplexers in the lookup's result slots, 16 in the update's result
queue, their two 8:1 read multiplexers and the stage registers, about 90
cells, which the limit does not allow beside the gather's part. The cause
bits exist in every one of those registers in the frozen netlist
(``u_lookup.u_queue.slot[*]``, ``u_lookup.u_queue.head_n``,
``u_update.u_result_fifo``, ``u_update.u2_cause``, ``u_update.u3_drop_cause``
and ``u_update.u4_drop_cause``), and no logic reads a cause without its drop
flag.

3.3 CE Flag
-----------

The ``ce`` bit of a send request is new state that has no spare register. It
is added to the 16 entries of the send queue, each on its entry's own clock
gate, to the 4 entries of the gather's job queue on theirs, and to the
gather's read descriptor and its read queue on the gather's gated clock. The
frozen netlist has no register for ``send_req.hop_limit`` or bit 16 of
``send_req.data_bytes``, because the gather does not read them, so neither
can carry the flag.

3.4 Changed Registers
---------------------

The registers whose next-state function changes, and the logic that is added
to their fan-in, are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Registers
     - Unit
     - Fan-in change
   * - ``s6_mismatch``
     - lookup
     - bits 13:12 of lane 0 leave the difference OR
   * - ``u_queue.slot[0:7]`` cause bits 1:0
     - lookup
     - request image bits 13:12 when the engine did not drop
   * - ``u_queue.head_n`` cause bits
     - lookup
     - the request's cause also when neither engine nor lookup dropped
   * - ``u3_drop_cause[1:0]``
     - update U2
     - ``fragment_ce`` and ``fragment_not_ect`` decoded from the cause when
       the fragment is not dropped early
   * - ``u5_state[1:0]`` (state), ``u5_discard``, ``u5_complete``,
       ``u5_key_valid``, ``event_valid``, ``event_code``
     - update U4
     - ``ecn_mix`` joins the discard term, and ``MISMATCH`` follows
       ``INTERVALS`` in the cause order
   * - ``u5_state[58:56]``
     - update U4
     - OR of the chosen aggregate and the fragment's flags under the open
       rules
   * - ``u_send_fifo`` entries, ``ce`` (new)
     - update U5
     - ``u5_state[58]`` for a reassembled datagram, 0 for an atomic fragment
   * - ``g_job[0:3].entry``, ``ce`` (new)
     - gather
     - the send request's ``ce``
   * - ``read_desc``, ``u_reads`` store and head, ``ce`` (new)
     - gather
     - the issued job's ``ce`` on the first cell's low half
   * - ``g_item[*].entry`` bits 13:12
     - gather
     - forced to 1 when the returned read's ``ce`` is set

The registers in the rows without "(new)" keep their names, so the
equivalence proof matches them directly. Their list is confirmed, once the
RTL patch is written, by proving the patched synthesized netlist against the frozen one: the points
that fail are exactly the changed registers, and any other failing point is a
fault of the patch.

3.5 Cells and Flip-Flops
------------------------

The estimate is given in the table below, in cells as placed, from the
structure of the frozen netlist. It is an estimate until the patched netlist
is synthesized and the cones are counted.

==============================================  ==========  ===========  =====
Change                                          Flip-flops  Logic cells  Total
==============================================  ==========  ===========  =====
Compare mask                                    0           0            0
Codepoint into the cause, head select           0           3            3
U2 decode into the drop cause                   0           4            4
U4 ``ecn_mix``, bypass pick, discard OR         0           5            5
U4 cause order                                  0           3            3
U4 aggregate next value                         0           4            4
U5 ``ce`` into the send request                 0           1            1
Send queue, 16 entries and read multiplexer     16          10           26
Job queue, 4 entries and read multiplexer       4           3            7
Read descriptor and read queue                  5           7            12
Lane 0 patch                                    0           3            3
Buffers and hold cells on new nets, allowance   0           20           20
Total                                           25          63           88
==============================================  ==========  ===========  =====

The compare mask removes two XOR gates and one OR input, which are not
counted against the total. The estimate leaves 62 cells of the limit. The new
cells are placed in the whitespace near their units, so no frozen instance
needs to move unless legalization finds no free site. The aim is no moved
instance, against the limit of 1,131.

4. Timing
=========

The loop term is placed as the Plan, section 11.5, gives, and adds one AND-OR
gate, the 2:1 bypass pick and one OR input beside the interval compares,
which remain the longest inputs of the discard OR. The other additions are
short paths between registers. The lane 0 patch adds one OR gate on two bits
of the gather's return path, at lane 0, which the rotation leaves in place
for the first cell. The frozen design's worst setup slack is +21.3 ps at the
slow corner (run final-3). No timing of the patched database exists yet, so
these statements rest on the logic depth alone until the patched database is
timed.

5. Database Patch
=================

The ECO starts from the frozen routed database, which ``make`` rebuilds from
the frozen sources (layout commit 0702e63 and its final stage), and is made in
the following steps.

1. ``make eco-src`` builds the patched tree, and synthesis runs on it with
   the frozen script and settings, registers kept, which gives the revision's
   synthesized netlist.
2. The patched netlist is proved against the frozen synthesized netlist, and
   the failing points give the changed registers of section 3.4.
3. The fan-in cone of each changed register, up to registers, ports and
   macro pins, is copied from the patched netlist into the database. Cells and
   nets that are copied take an ``eco_`` prefix, and they connect to the
   frozen nets through the names of registers, ports and macro pins, which
   match in both netlists. Frozen gates that then drive nothing are removed.
4. New cells are placed at the centre of their drivers and loads: the
   compare and cause cells beside the lookup next to the reference copies,
   the U2, U4 and U5 cells beside the update loop next to the context-state
   macros, and the send queue, job queue and patch cells in the middle band's
   east part and the east strip. Detailed placement runs with every frozen
   instance locked, so only new cells move.
5. Each new flip-flop is clocked from the gated clock net of its neighbours
   (the send queue entry's, the job entry's or the gather's clock gate), so
   no clock cell is added. Each is a scan flip-flop and is stitched into the
   chain of the nearest ``clk`` flip-flop, between it and its successor. The
   16 chains hold 1,919 or 1,920 flip-flops (run final-2), so the 25 new ones
   keep them within the 10% balance.
6. Global routing runs incrementally. The wires of every net whose pins
   changed are removed and routed again, with detailed routing, and no other
   net is touched on purpose. Hold and slew are repaired on the new nets
   alone, and antenna repair and fill follow.
7. The final DEF, GDS, netlist and parasitics are written under build/eco/,
   and the sign-off run of section 6 follows.

6. Sign-Off
===========

The revision has its own configuration, signoff/reasm_eco.toml, with the
name ``reasm_eco``. It includes the same locked limits
(signoff/reasm.limits.toml) and power file as the frozen design, takes the
patched tree's design description, its synthesized netlist as the reference
of the equivalence check, and its final DEF and GDS. Modes, macros, scan,
structures and crossings are those of the frozen configuration. The copy's
design description must name the copy's RTL, testbench and model. ``make
eco-src`` does not rewrite it yet, and must before the revision's first
sign-off run.

The configuration's ``[frozen]`` table compares the final layout with the
frozen final DEF. Its settings are given in the table below.

=============  =================================================================
Key            Value
=============  =================================================================
``start``      build/reasm/final/reasm.def, the frozen routed design
``keep``       ports, pins, pin_order, outline and clock_tree
``except``     the 25 new flip-flops, each named, which the clock_tree item
               counts as added sinks on existing clock nets
``reason``     the ECO adds flip-flops on existing gated clock nets and adds no
               clock cell
=============  =================================================================

``placement`` and ``logic`` are not kept, because the ECO adds cells and
changes logic by design. The limits of section 2 that sign-off does not
measure (cells added, instances moved, macros unchanged, new flip-flops on
existing clock nets and chains) are measured by a script of the project,
which compares the final DEF with the frozen one and fails above a limit. The
scan shift simulation, the four-state simulation and the clock slew check run
on the revision as on the frozen design.

7. Verification
===============

The reference model patch and its tests are in eco/, and ``make
eco-model-test`` runs the frozen model tests and the revision's on the
patched tree. The revision's tests fail on the frozen model and pass on the
patched one.

The testbench patch, which is not written yet, changes the sustained run's header fault,
which flips packet byte 1 bit 5, an ECN bit, in the frozen testbench. It
flips a Traffic Class bit outside the ECN field instead, so that the fault
still expects ``MISMATCH``. It adds a case for each row of the Interface,
section 6.1, with same-context spacings of 1 to 4 cycles for a Not-ECT
fragment meeting an ECT one and for CE. With that testbench, whose sustained
run carries one codepoint only, the revision's RTL must match the frozen
RTL cycle for cycle on the sustained run, with every output compared.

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
  dropped, so they toggle more than in the frozen design. No power figure of
  the revision has been made.
- Nothing of the layout change has been run. The cell, move and timing
  figures of sections 3.5 and 4 are estimates from the frozen netlist's
  structure, and the RTL and testbench patches are not written yet.
