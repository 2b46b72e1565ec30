.. ============================================================================
.. design_review.rst
.. Review findings of the plan and their coverage
.. ============================================================================

============================
kayagum-reasm Design Review
============================

1. Findings
===========

The plan was reviewed before design work and once more by a second reading.
Every finding below was shown with a concrete failing case worked through the
plan, and the plan and design were changed for each. A serious finding loses
or corrupts data, stalls a port or misses a stated goal, and a minor one
breaks a rule or a budget without that. Testbench runs are named by their
``+test`` value, and a run record that does not exist yet is marked planned
with the record that will cover it. Later work that changes the architecture
is reviewed the same way and added here.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Back-to-back 192-byte fragments (3 beats, 2 cells) need 4 gather cycles
       per 3 ingress cycles with a two-cycle link turn, so the buffer fills
       after about 6,100 cycles and the ingress stalls
     - serious
     - The link read gives the next cell address in one cycle, the gather reads
       one beat a cycle, and the egress goal is counted per buffer beat
     - ``workload``, with its 192-byte stretch, on both figures
   * - DR-2
     - The context of a 1,500-byte fragment is written before its last cell
       exists, the reclaim walker follows unwritten links of a dropped long
       fragment, and a truncated fragment is credited with its Payload Length
     - serious
     - End record posted at ``tlast`` and joined in U1, reclaim only after
       ``tlast``, and a ``LENGTH`` drop
     - ``long`` (in order, with ``s_axis_tvalid`` gaps, dropped long
       fragments), ``drops`` (truncated opener)
   * - DR-3
     - A complete datagram waiting behind a long one loses its context, key and
       reference copy to a new datagram of its set, and a duplicate last
       fragment discards it and frees its cells twice
     - serious
     - A complete state whose later fragments are dropped alone, release by the
       gather after it has read the context, a sweep that skips complete
       contexts, and timeouts as U1 requests
     - ``context`` (held egress, timeout during held egress), ``spacing``
       (late duplicates)
   * - DR-4
     - A fragment three cycles behind another of its datagram reads the
       context on the edge that writes it, and the macro has no write-through,
       so the datagram never completes
     - serious
     - Forwarding into U3 from U5 and from a U6 register
     - ``spacing`` (spacings of 1, 2, 3 and 4 cycles)
   * - DR-5
     - Two interleaved maximum datagrams need 1,088 of the 1,024 cells, so
       neither completes and the ingress stalls or drops every fragment
     - serious
     - No stall for cells, a reserve of 16 cells below which new contexts are
       refused, and a fragment out of cells discards its datagram, all counted
     - ``full``
   * - DR-6
     - 46 fragments of 1,448 bytes end at byte 66,608, nothing drops the
       datagram, and its Payload Length wraps to 1,072
     - serious
     - ``TOO_LONG`` discard on ``O + D + E`` over 65,535 with 17-bit sums
     - ``long`` (65,535 bytes, one byte more, 46 fragments of 1,448)
   * - DR-7
     - The east-west buses need 1,050 to 2,600 wires over a bank row, where
       M6 has about 900 to 1,100 free tracks in 84 um
     - serious
     - Both buses in the middle band, each bank fed over its own two macros on
       M5 and M7, read data merged bank by bank. In the RTL each row is a
       chain of one gate a bit at each bank, from the west bank to the row
       register past the east bank, and synthesis keeps each bank's merge net
     - runs ``route-0`` (the failing runs before the size work), ``final-1``
       and ``final-2`` (global-route guides by band, no overflow, a clean
       detailed route), all on the RTL in which both row registers gathered
       four banks each; ``pdn-1`` records layouts that did not route when the
       row registers moved to the middle banks' channels. Run
       ``cycle-match-3`` shows the chain in the synthesized netlist. The
       global-route guides of a layout of the chained RTL are planned, in the
       record of its first routed run
   * - DR-8
     - The offset-0 fragment arrives second with another Hop Limit, and the
       rebuilt header takes the first-arriving one against RFC 8200,
       section 4.5
     - minor
     - The context keeps the offset-0 fragment's Hop Limit and Fragment Next
       Header, and the gather uses them
     - ``drops`` (offset-0 fragment second)
   * - DR-9
     - ``rst_n`` falls while a write's acknowledge is crossing, ``reg_ack``
       still rises after the configuration is cleared, and ``s_axis_tready``
       stays high for the edge after assertion
     - minor
     - Each port closes on the edge at which its logic enters reset, ``rst_n``
       is also synchronized into ``reg_clk``, and the configuration is reset
       only after ``reg_ack`` has closed
     - ``reset_transfer``, ``resets``
   * - DR-10
     - The ``reg_clk`` domain has about 77 flip-flops, so a chain of its own is
       93% shorter than the others
     - minor
     - The ``reg_clk`` flip-flops lead one chain behind a lockup latch
     - ``make check-scan`` (shift through every chain of the final netlist),
       the chain checks of ``make check-floorplan`` and ``make check-layout``,
       and run ``final-1`` (chain 0 led by the 120 ``reg_clk`` flip-flops)
   * - DR-11
     - Four overlapping datagrams in one set hold all four ways until the
       timeout, so every later datagram of that set is refused
     - minor
     - A full set may take a discarding way, and the hash takes a configured
       seed
     - ``context`` (discarding set, fifth datagram, way reuse)
   * - DR-12
     - The 7,880 macro input pins with 50 ps hold from typical-only views need
       8,000 to 16,000 hold buffers at the fast corner
     - minor
     - Macro clock pins reached about 25 ps ahead of the registers, and the
       hold buffers that remain counted in the cell plan
     - runs ``final-1`` and ``final-2`` (macro and register arrivals at both
       corners, hold buffer count)
   * - DR-13
     - With 69 to 86 ps of scan flip-flop clock to output at the slow corner,
       the register-to-register budget is about 575 ps, not 610 ps
     - minor
     - Budgets of 575 ps register to register and 430 ps after a macro
     - runs ``place-1`` and ``final-1``, and sign-off's timing in ``so-1``
   * - SR-1
     - A duplicate for a complete datagram is looked up before the gather
       releases the context and reaches the update after a new datagram has
       reopened it, so its bytes would be merged into the new datagram. A
       timeout, or the reuse of a discarding way, opens the same hole
     - serious
     - A 5-bit generation per way, carried by each fragment and checked in U4,
       so such a fragment is dropped alone as ``LATE``
     - ``context`` (duplicates around release, discarding way reuse)
   * - SR-2
     - An opening fragment dropped for its length leaves its way valid and its
       context free, so neither a release nor a timeout ever frees the way,
       and about 256 truncated fragments block every set until reset
     - serious
     - An opening fragment writes its context open and empty with a time stamp
       even when it is dropped, so the way times out
     - ``context`` (truncated openers)
   * - SR-3
     - A registered ``m_axis_tready`` is known one cycle too late for the
       output register, so a beat is repeated or lost whenever ``tready``
       changes
     - serious
     - ``m_axis_tready`` drives the output register's load enable directly,
       with the skid buffer behind it, and its enable tree (about 310 ps) is
       budgeted along the east edge
     - ``egress`` (``tready`` toggling, short holds)
   * - SR-4
     - A fragment with a short chain overtakes the first-arriving fragment of
       its datagram in the engines, opens the context and sets the reference
       copy, so the first one fails the compare. A timeout could also make U1
       reorder two results
     - serious
     - Sequence numbers from the ingress, and the lookup and U1 served
       strictly in packet order, with timeouts and releases interleaved freely
       because the generation makes their order safe
     - ``drops`` (first-arriving fragment sets the reference)
   * - SR-5
     - A reset gate that acts between clock edges pulls ``reg_ack``,
       ``m_axis_tvalid`` or ``s_axis_tready`` inside the setup window of a
       neighbour that is not reset, which can make it metastable
     - minor
     - Both edges of each reset synchronized in the port's own clock domain,
       so a port output changes only on its own clock. The scan-mode bypass
       after each synchronizer is one instantiated OR-AND kit cell, whose pin
       side is constant while ``scan_mode`` is low, so no consensus term of
       a synthesized multiplexer joins the raw pin to the logic
     - ``resets``, ``reset_transfer``; sign-off's reset crossing check, which
       failed on the synthesized multiplexer in run ``signoff-1`` and passed
       in ``signoff-2`` after a layout step replaced that gate. The check on
       a layout of the kit-cell bypass is planned, in the record of its first
       whole sign-off run
   * - SR-6
     - A non-final fragment with 13 data bytes is stored, a valid fragment
       then overlaps it and the whole datagram is discarded, where RFC 8200,
       section 4.5, discards that fragment alone
     - minor
     - ``NOT_MULT8`` drop of the fragment alone when M is set and its data
       length is not a multiple of 8 (or is 0)
     - ``drops`` (short non-final fragment)

2. ECN Revision
===============

The ECN revision's ECO plan (kayagum-reasm ECN ECO Plan) was reviewed with
the requirements alone, without the plan and the interface, so some findings
are already answered there, and the table says where. Each finding was
decided as below, with the same severity scale as section 1. Runs are named
by their ``+test`` value, and model tests by their name in the revision's
model tests.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - ER-1
     - The ECO copied the whole fan-in cone of each changed register from a
       fresh synthesis. The cone of ``u5_complete`` holds the whole merge
       loop and that of ``s6_mismatch`` the whole header compare, so several
       hundred cells are added against the limit of 150, the loop's nets
       carry both copies and the loop's closed placement is lost
     - serious
     - The ECO adds only the changed fan-in logic of the patched registers,
       keeps and reconnects the frozen gates that still serve, and removes
       the frozen gates that drive nothing afterwards. The edit list is
       counted before placement, and the estimate of 88 cells is counted
       gate by gate (ECN ECO Plan, sections 3.5 and 5)
     - planned: the ECO's run record (cells added, removed and moved against
       the frozen final DEF) and the frozen check of ``reasm_eco``
   * - ER-2
     - A context used again after a datagram with CE keeps ``ce_seen``, so
       an ECT(0) datagram leaves as CE, after an ECT datagram a Not-ECT one
       is discarded, and after power-up the reserved bits are unknown
     - serious
     - No change of rule. The Plan, section 11.1, opens every context from
       the fresh word of U3, whose aggregate is 000, also after a release or
       a timeout, and the initialisation writes 000 into every context after
       a core reset (Plan, section 9). The Interface, section 6.1, gives the
       outcome after a timeout and a core reset. The ECN ECO Plan, section
       3.1, now gives the next-value rule
     - ``context`` (same key after a release of CE, ECT and Not-ECT
       datagrams, and after a timeout in mid-datagram), ``resets``
       (datagrams after power-up from a random state and after a core reset
       in mid-datagram); model tests
       ``test_released_context_starts_a_new_aggregate`` and
       ``test_timeout_starts_a_new_aggregate``
   * - ER-3
     - A Not-ECT offset-0 fragment and a CE last fragment: if CE does not
       count as ECT, no mix is seen and a Not-ECT datagram leaves as CE
     - serious
     - No change of rule. The Plan, section 11.1, sets ``ect_seen`` for
       ECT(1), ECT(0) and CE, and the Interface, section 6.1, discards
       Not-ECT with any of the three. The RTL decodes only 00 as Not-ECT
     - ``drops`` (CE with Not-ECT in both orders, also on the completing
       fragment), ``spacing`` (CE meeting Not-ECT and the reverse at spacings
       of 1 to 4); model test ``test_mix_discards_the_datagram_as_a_mismatch``
   * - ER-4
     - The mix term lands on the discard OR's last gate, a new 2:1 pick
       loads the bypass select, the lane 0 patch sits on a path said to
       start at a macro, and no step times the frozen paths again
     - serious
     - ``ecn_mix`` is formed from the bypassed word's bits 56 and 57 and
       from U4 flip-flops, with no new pick, and joins the discard OR
       through a new gate with the registered early terms, so the gate fed
       by the interval compares keeps its cell and pins. The lane 0 patch
       starts at the cell buffer's output register. The ECO times setup and
       hold again and sizes new cells (ECN ECO Plan, sections 4 and 5)
     - planned: the ECO's run record (slack of the U4 paths and of
       ``g_item`` before and after) and sign-off timing of ``reasm_eco``
   * - ER-5
     - New flip-flops on gated clock nets whose wires are routed again as a
       whole move the latency of every existing sink, and hold is repaired
       on the new nets alone
     - serious
     - Each new sink is routed as a branch off the locked clock wire with
       the net's routing rule, and every path of a clock net that gained a
       sink is timed again, with the clock slew measured at the new sinks
       (ECN ECO Plan, section 5)
     - planned: the ECO's run record, the clock slew check, and the frozen
       check's ``clock_tree`` item
   * - ER-6
     - A mix together with an overlap, a second last fragment, a reassembled
       length over 65,535 bytes or a fifth interval has no stated code, and a
       mix at a discarding datagram may count a second time
     - minor
     - No change of rule. The Interface, section 6, applies its rules in
       order and section 6.1 lists each combination, the mix ranking below
       every other discard term (Plan, section 11.2). A discarding datagram
       absorbs any codepoint as ``IN_DISCARDING``. The RTL gates the mix
       with the frozen ``open_rules`` term
     - ``drops`` (a mix with an overlap, a second last fragment, a fragment
       beyond the end, a length over 65,535 bytes, a fifth interval, a
       fragment that joins four intervals, and a discarding datagram); no
       bench case combines a mix with ``NO_CELLS``
   * - ER-7
     - A fragment dropped early, or an atomic fragment with an open
       datagram's key, carries no codepoint and looks like ECT, so it
       discards a Not-ECT datagram
     - serious
     - No change of rule. The Interface, section 6.1, ignores the codepoint
       of a fragment dropped alone and leaves an open datagram alone beside
       an atomic fragment. The RTL updates the aggregate and forms the mix
       only under ``open_rules``, which excludes both, and U2 gives an atomic
       fragment no flags
     - ``drops`` (a truncated ECT fragment in a Not-ECT datagram, a
       truncated CE opener, an ECT fragment that fails the header compare,
       ECT, CE and Not-ECT atomic fragments beside open datagrams with their
       key)
   * - ER-8
     - The patched netlist was proved only against the frozen netlist, never
       against the patched RTL
     - minor
     - ``reasm_eco`` names the patched tree's design description, so
       sign-off's RTL check proves the final netlist against the patched
       RTL, and its equivalence check proves it against the patched
       synthesis
     - planned: sign-off of ``reasm_eco``
   * - ER-9
     - Filler cells block the placement of new cells, antenna diodes are
       not counted, and the counts come from different runs and from a
       fresh synthesis rather than the routed netlist
     - minor
     - Fill is removed before placement and inserted again after routing,
       diodes count against the limit, and every count and slack comes from
       the routed database that the ECO starts from, in whose netlist the
       registers are confirmed first (ECN ECO Plan, section 5)
     - planned: the ECO's run record
   * - ER-10
     - The plan both reuses the frozen forwarding for the aggregate and adds
       a new bypass pick for it, and names too few registers for a spacing
       of 4
     - minor
     - The aggregate takes the frozen paths of the context word alone: the
       U4 bypass, U5 and U6 forwarding into U3, and the macro from a spacing
       of 4 on. The new pick is dropped (ECN ECO Plan, section 3.1)
     - ``spacing`` (Not-ECT meeting ECT and the reverse, CE meeting Not-ECT
       and the reverse, and CE before the completing fragment, at spacings
       of 1 to 4)
   * - ER-11
     - The offset-0 fragment arrives last with ECT(1) after an ECT(0)
       first-arriving fragment; if the header came from the reference copy,
       ECT(0) would leave
     - minor
     - No change. The Plan, sections 4.7 and 11.3, takes the rebuilt header
       from the datagram's first cell, which holds the offset-0 fragment,
       and the gather never reads the reference copy
     - ``drops`` (offset-0 fragment last with ECT(0), ECT(1), CE and
       Not-ECT after other codepoints); model test
       ``test_offset_zero_fragment_last_gives_its_codepoint``
   * - ER-12
     - The read queue's depth is not given, so its flip-flop count cannot
       be checked
     - minor
     - The read queue is as deep as the buffer's read latency (4): a head
       register and three store entries, and the read descriptor makes 5
       (ECN ECO Plan, section 3.3)
     - run ``eco-rtl-1`` (the patched synthesis adds exactly these 5
       flip-flops in the gather)
