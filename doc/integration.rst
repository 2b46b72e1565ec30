.. ============================================================================
.. integration.rst
.. Outline, pins, supplies, clocks and views for the chip
.. ============================================================================

============================
kayagum-reasm Integration
============================

1. Block
========

kayagum-reasm is one flat hard block on ASAP7, with the top module ``reasm``,
two unrelated clocks (``clk`` at 740.7 ps and ``reg_clk`` at 5 ns) and 44
SRAM macros. The chip places it as a block from its LEF abstract, times it
from its Liberty models or flat from its netlist and SPEF, and merges its GDS.

The RTL freeze is at the restructured RTL, in which the cell buffer merges
its read data bank by bank and each reset bypass is built from a kit cell
(merged into main at commit 959ac26), with the merge loop's mend for
repeated short last fragments (commit 44a0f80). Two revisions of the block
are described here. ``reasm`` is the frozen design, whose layout final-12
main builds from a clean checkout byte for byte (release 1.1 was final-11,
release 1.0 final-9). ``reasm_eco`` is the ECN revision, made by the ECO on
the frozen routed database (eco-19 on final-12). Its edit list is proved
equal to the patched synthesis; on final-12 it adds 248 cells against the
specification's 150, an open item (README and run eco-19). The sign-off
state of each revision is given in the README's status table, with its run.

Figures marked (L) are measured on a layout and change when a layout is
rebuilt. Each names its run. Run views-7 is the views of ``reasm`` on
final-12, built in the clean clone of CI trial ci-10 at 80d4eb9, whose final
DEF is final-12's byte for byte, and views-eco-9 those of ``reasm_eco`` on
eco-19, built in the same clone with the ECO scripts of 8fde3a7.

2. Outline
==========

The outline is a rectangle with its origin at the lower-left corner. Its
figures are given in the table below, from final-9's final DEF (DIEAREA
and rows). The ECN revision keeps them.

===============================  ==========================
Item                             Value
===============================  ==========================
Die                              374.814 x 345.060 um
Die area                         129,333 um²
Core inset from the die edge     2.16 um on every side
Class in the LEF                 ``BLOCK``, no site
===============================  ==========================

The outline is set in the flow's floorplan settings. It was taken at the
first RTL freeze, and the restructured RTL keeps it, so final-9 has the same
die as the layouts before it.

3. Pins
=======

Every signal pin is a 0.024 x 0.084 um shape at the die edge, on M4 on the
west and east edges and on M5 on the south edge. The north edge has no
signal pin. The sides and spans are given in the table below, from the
views-4 abstract of final-9 (L). The views-eco-4 abstract has every pin at
the same place.

===================================  ======  =====  ==================================
Pins                                 Side    Layer  Span along the edge (um)
===================================  ======  =====  ==================================
``s_axis_*`` (578 in, 1 out)         west    M4     y 129.024 to 219.192
``m_axis_*`` (578 out, 1 in)         east    M4     y 177.120 to 249.144
``clk``                              south   M5     x 184.992
``reg_clk``                          south   M5     x 206.112
Other ``reg_*``, ``rst_n``           south   M5     x 202.560 to 211.992
``scan_mode``                        south   M5     x 209.376
``scan_en``                          south   M5     x 192.576
``scan_in``, ``scan_out`` (16 each)  south   M5     x 0.768 to 353.976, chain by chain
===================================  ======  =====  ==================================

The pin sides and layers are fixed by the floorplan. The positions along an
edge are chosen by the pin placer and can move when the layout is rebuilt.
The ingress stream's outside budget of 300 ps assumes that the classifier
abuts the west edge, and the egress stream's 370 ps allows for the wire to
the inspection engine across the die.

4. Keep-Out
===========

The north-east corner from (332.654, 302.900) to (374.814, 345.060) um is
kept for the chip's process monitor. It covers the 40 x 40 um corner of the
core and the margin around it, 42.16 um on each side. The block holds no
cell and no wire on M1 to M5 there, its own supply grid included.

The LEF abstract leaves M1 to M6 open over this corner. M7 power straps and
the M8 and M9 mesh cross it, and the abstract obstructs them there. The
monitor's pins are reached on M1 to M6 from the north or the east edge. The
block's outline stays a rectangle, so the chip's placer must be allowed to
put the monitor inside the block's outline. The egress pins end 53.8 um
below the corner in views-4.

5. Supplies and IR Drop
=======================

``VDD`` and ``VSS`` are the block's only supply pins. Each is a set of full
height M9 straps, 2 um wide on a 6 um pitch, the two rails 3 um apart, as the
table below gives.

=======  =====  ======  =================  ==================
Pin      Layer  Straps  First strap (x)    Pitch, width
=======  =====  ======  =================  ==================
``VDD``  M9     61      8.16 um            6 um, 2 um
``VSS``  M9     62      5.16 um            6 um, 2 um
=======  =====  ======  =================  ==================

Below M9 the grid has an M8 mesh of the same pitch, M7 straps on a
10.8 um pitch, M1 and M2 rails under the rows, and M5 and M6 straps over the
macros. The block's static drop was measured with ideal supplies at bump
points on a 40 um pitch for each rail, the rails half a pitch apart, each
point a 16 um pad over the M9 straps of its rail (216 points on ``VDD``, 192
on ``VSS``). The results are given in the table below, from signoff-10-r on
final-12; signoff-10-e on eco-19 gave the same drop and 451.7 mW.

==============================  ==========  ==============  ================
Figure                          Limit       Measured        Run
==============================  ==========  ==============  ================
Static drop, ``VDD``            3%          2.64%           signoff-10-r (L)
Static drop, ``VSS``            3%          2.70%           signoff-10-r (L)
Static drop, ``VDD``, ``VSS``               18.4, 18.9 mV   signoff-10-r (L)
Worst place                                 key tags        signoff-10-r (L)
Block power, sustained run                  451.6 mW        signoff-10-r (L)
Of which macros                             362.7 mW        signoff-10-r (L)
==============================  ==========  ==============  ================

The macro powers that the specification gives for the drop are 6 mW for
each 256x256, 3 mW for each 256x128 and 64x256, 2 mW for each two-port
128x64 and 1 mW for each 64x28 (152 mW for the 44 macros). The 2.70% holds
only with bumps at those points or closer. The drop of the package and the
chip's own grid down to the bumps adds to the block's. A chip that holds the
whole path to 3% therefore has 0.36% (``VDD``) and 0.30% (``VSS``) left for
its own share, on signoff-10-r's figures.

6. Clocks and Resets
====================

6.1 Clock Trees
---------------

Both clocks enter on the south edge, and each drives its own tree inside the
block. The port budgets in the mode SDCs are counted from the mean clock
arrival at the block's registers. The chip's clock tree should therefore
take the block's clock pin as a sink with that insertion delay, so that the
neighbours' registers and the block's are clocked together. The arrivals
behind each clock pin are given in the table below, measured in views-7 on
final-12 with an ideal edge at the pin and one corner in each session (L).
views-eco-9 gives the same figures within 0.4 ps, with 25 more ``clk``
registers (30,708).

============================================  ===============  ===============
Arrival after the clock pin (ps)              Slow (SS)        Fast (FF)
============================================  ===============  ===============
``clk``, 30,683 registers, mean               388.4            226.1
``clk``, registers, range                     364.3 to 461.1   211.6 to 250.4
``clk``, 1,196 port registers, mean           383.7            224.2
``clk``, 56 macro clock pins, mean            357.7            209.7
``reg_clk``, 190 registers, mean              115.8            68.9
============================================  ===============  ===============

The figures are mid-way between the early and late arrival of the rising
edge, with the 5% derate. The port registers are those that the data and
scan ports reach or are fed from. The final stage drives the clock pins with
the specification's BUFx4 driver, which adds its delay and slew, and times
both corners in one session. On final-12 it measured a mean of 420.4 ps (SS)
and 237.8 ps (FF) at the ``clk`` registers, 32.0 ps and 11.7 ps later than
views-7. Sign-off, with the same driver, gave a mean ``reg_clk`` arrival
of 140.3 ps (SS) and 80.1 ps (FF) in signoff-8.

The Liberty models carry the insertion delay as clock tree paths and give
each clock pin a minimum period. Their figures, for the rising edge at zero
input slew, are given in the table below (L).

=================================  ================  ==================  ================
Clock pin figure (ps)              Slow, views-7     Slow, views-eco-9   Fast, both
=================================  ================  ==================  ================
``clk``, insertion delay           312.5 to 471.8    312.5 to 472.2      185.9 to 255.3
``clk``, minimum period            731.8             739.1               536.0
``reg_clk``, insertion delay       109.8 to 120.5    109.8 to 120.5      62.4 to 72.8
``reg_clk``, minimum period        922.1             922.1               524.2
=================================  ================  ==================  ================

Both models' minimum ``clk`` periods at the slow corner are within the
specification's 740.7 ps. The ``reasm_eco`` model's comes from the ECO's
worst path, at ``u_update.event_code[2]``, which the ECO's final stage
reads at +1.6 ps (eco-19).

6.2 Resets
----------

``rst_n`` resets the core and ``reg_rst_n`` the register port, each through
synchronizers in the domains that use it (kayagum-reasm Interface, section
12). Each must stay low for at least 8 ``reg_clk`` periods (40 ns) with both
clocks running. The core reset also depends on ``reg_clk``, because the
configuration, the counters and the ``clk`` side of the register handshake
enter and leave it through a ``reg_clk`` flip-flop. ``reg_clk`` must
therefore run for at least 8 of its periods within every ``rst_n`` assertion,
power-up included, and for 4 periods after ``rst_n`` rises. A chip that
starts ``reg_clk`` only after the power-up reset can find ``s_axis_tready``
held low until ``reg_clk`` starts, or the block taking traffic with its
configuration and counters never reset while ``STATUS`` bit 0 reads 1,
depending on that flip-flop's power-up value. Outside a core reset and those
4 periods, ``reg_clk`` may stop between register accesses. The block carries
on with its traffic and serves the next access once ``reg_clk`` runs again.

7. Views
========

``make views`` writes the views of one revision into ``build/views/REVISION/``
from its final folder, and ``make views views-check`` took 14 to 15 minutes
for each revision at 3 threads in views-7 and views-eco-9, most of it in the
read-back. The files are listed in the table below, with
their sizes in views-6 (L). Those of views-7 and views-eco-9 are within 2%
of them.

============================  ====================================  =========
File                          Content                               Size
============================  ====================================  =========
``REVISION.gds``              Final GDS, a copy                     196 MB
``REVISION.lef``              LEF abstract, cell ``reasm``          6.2 MB
``REVISION.v``                Final netlist, taps and fill aside    14.7 MB
``REVISION_slow.lib``         Timing model, SS, 0.63 V, 100 C       3.4 MB
``REVISION_fast.lib``         Timing model, FF, 0.77 V, 0 C         3.4 MB
``REVISION_slow.spef``        Extracted parasitics                  250 MB
``REVISION_fast.spef``        Extracted parasitics                  250 MB
``REVISION_func.sdc``         Functional mode constraints           6.2 kB
``REVISION_shift.sdc``        Scan shift mode constraints           5.0 kB
============================  ====================================  =========

Each Liberty model is written in a session that holds its own corner alone,
from the functional mode's SDC. With both corners loaded, the fast model
would take the slow clock-to-output. The mode SDCs are made at build time
from the sign-off constraints, less the driving cell on the clock ports,
which the model would otherwise count into every arc (about 25 ps). They
still give the data ports the specification's drivers and loads. The models
rest on the following:

- The SRAM macros have a typical timing view only, derated by 10% in the
  SDC, so every figure of a path through a macro is an estimate.
- ASAP7 has one set of extraction rules, so both SPEF files carry the same
  extraction. The fast file is byte for byte the final stage's SPEF. The
  slow file gives every net the same total capacitance, and differs from it
  in 585 lines (views-6 and views-eco-6) where the extractor split RC
  networks differently (L).
- The models cover the functional mode. ``scan_en`` and ``scan_mode`` have
  no arcs there, because the mode holds them low, and ``rst_n`` and
  ``reg_rst_n`` have setup arcs only, because hold does not apply to them.
  Scan shift is timed at the chip from the shift SDC, flat.
- Timing exceptions with ``-to`` (the crossings between ``clk`` and
  ``reg_clk``) are left out of the models. They bound internal paths, and a
  port path that they would relax is modelled tighter without them.
- The GDS places the 44 macros as references to their five cells and does
  not define those cells, because the kit has no layout for them. The
  chip's GDS merge must supply them.
- The mode SDCs source the sign-off command's SDC helper for the clock
  arrival that the port budgets are counted from.

``make views-check`` reads each mode's SDC back in OpenSTA, on the hand-off
netlist and SPEF, at each corner, and fails on any warning or error while
the SDC is read. Every session of views-7 and views-eco-9 read its SDC
without a warning, the shift SDC's exception on the synchronizers' data pins
included. The slacks are given in the table below (L).

=========  ======  ====================  ====================
Mode       Corner  ``reasm`` (views-7)   ``reasm_eco``
                   setup, hold (ps)      (views-eco-9)
=========  ======  ====================  ====================
``func``   slow    +9.8, +16.6           +6.6, +16.8
``func``   fast    +160.6, +10.1         +161.0, +10.2
``shift``  slow    +446.0, +23.3         +445.9, +23.3
``shift``  fast    +581.0, +10.4         +580.9, +10.4
=========  ======  ====================  ====================

These are read with an ideal edge at the clock pins. In the shift mode the
worst setup is now chain 0's hop from its lockup latch to the first ``clk``
flip-flop, which the exception between the clocks no longer covers. The
final stage, with the BUFx4 driver on the clock pins, reports +8.9 ps of
setup at the slow corner for ``reasm`` and +1.6 ps for ``reasm_eco``, and
+10.1 ps of hold at the fast corner on both (final-12, eco-19). Sign-off
reads hold +7.3 ps on ``reasm`` (signoff-10-r) and on ``reasm_eco``
(signoff-10-e).

8. Revisions
============

Each revision's views are selected by the make variable ``REVISION``. The
revisions and the final folders that they read are given in the table below.

=============  =======================================  ==========================
``REVISION``   Final folder                             Made by
=============  =======================================  ==========================
``reasm``      ``build/reasm/final/``                   ``make final``
``reasm_eco``  ``$(ECO_FINAL_DIR)``, by default         ``make eco``, on the frozen
               ``build/reasm_eco/final/``               routed database
=============  =======================================  ==========================

Every final folder holds ``reasm.odb``, ``reasm.gds``, ``reasm.v`` and
``reasm.def``. Both revisions keep the cell name ``reasm``, and their
libraries are named ``REVISION_slow`` and ``REVISION_fast``. ``VIEWS_INPUT``
points a revision at another folder. Make rebuilds the final layout first
unless it is told that the final DEF is current, for example
``make views -o build/reasm/final/reasm.def``.

The ECN revision keeps the outline, the pins, the supply straps, the macros
and the clock tree, so a chip placed with the frozen design's LEF takes the
ECN revision without moving anything. Its LEF abstract differs from the
frozen design's only in obstruction shapes of the block's own routing. Its
netlist has 248 cells more and 15 fewer (eco-19), 25 of them flip-flops on
existing clock leaves and scan chains, so its models and SPEF differ, and the
chip's timing must be run again with them. The register map and the ports
are unchanged. The behaviour that changes is given in the interface
document's section on the ECN revision.

9. Timing at the Chip
=====================

The chip's flat timing reads the block's netlist and each corner's SPEF
under the block's instance (``read_spef -path``). The sign-off command's
notes on closing (section "asap7, at 20,000 cells and more") found hold
inside a block 4 to 6 ps worse in flat timing than in the block alone, and
recommend leaving that margin in the block. The flow keeps it: every
repair holds 10 ps of hold slack at the fast corner, and sign-off reads
+7.3 ps on ``reasm`` (signoff-10-r, both modes) and on ``reasm_eco``
(signoff-10-e), so flat timing 4 to 6 ps worse still meets hold. The final
stage reads +10.1 ps on both (final-12, eco-19), and the views' read-back
+10.1 and +10.2 ps in the functional mode and +10.4 ps in scan shift
(views-7, views-eco-9). Sign-off's timing
read shift hops between flip-flops of different leaves up to 3.8 ps worse
than the router's own timing (signoff-6), which is why the flow keeps more
than the 6 ps that sign-off must show. Release 1.0 (final-9, eco-12) kept 2 ps and read
+3.3 ps in sign-off.

The mode SDCs carry the specification's 75 ps limit on clock-path
transitions. final-12 meets it at every pin of the tree, at most 64.9 ps at
the slow corner (the project's clock slew check, margin 10.1 ps), and eco-19
with a margin of 10.0 ps (eco19-checks): each new flip-flop stands beside
the sink of its leaf nearest to the leaf's driver.

10. Not Checked
===============

The following was not run or not checked for the views of final-12 and
eco-19 (views-7, views-eco-9).

- No chip reads these views yet. The Liberty models have not been compared
  with flat timing at a top, and the LEF has not been checked against the
  GDS in a chip-level DRC or LVS.
- The SDC generator's failure cases of views-1 were not run again.
