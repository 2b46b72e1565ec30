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

The RTL freeze has moved to the restructured RTL, in which the cell buffer
merges its read data bank by bank and each reset bypass is built from a kit
cell. The restructured RTL was merged into main at commit 959ac26. The block
is not signed off yet. The sign-off run on final-5 (signoff-3) has not
completed, and final-5 still fails the project's clock-slew check at three
clock pins at the slow corner, so the layout figures below can move once
more.

Figures marked (L) are measured on a layout and will change when the final
layout is rebuilt. Each names its run. The layout is final-5, the layout
that main builds, from the flow at commit 959ac26. Run views-2 is the views
of that commit built on final-5's final folder. The sign-off run signoff-2
was made on final-2, an older layout of the RTL before the restructuring.

2. Outline
==========

The outline is a rectangle with its origin at the lower-left corner. Its
figures are given in the table below, from final-5's final DEF (DIEAREA
and rows).

===============================  ==========================
Item                             Value
===============================  ==========================
Die                              374.814 x 345.060 um
Die area                         129,333 um²
Core inset from the die edge     2.16 um on every side
Class in the LEF                 ``BLOCK``, no site
===============================  ==========================

The outline is set in the flow's floorplan settings. It was taken at the
first RTL freeze, and the restructured RTL keeps it, so final-5 has the same
die as the layouts before it.

3. Pins
=======

Every signal pin is a 0.024 x 0.084 um shape at the die edge, on M4 on the
west and east edges and on M5 on the south edge. The north edge has no
signal pin. The sides and spans are given in the table below, from the
views-2 abstract of final-5 (L).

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
below the corner in views-2.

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
on ``VSS``). The results are given in the table below. They are those of
signoff-2, which ran on final-2, an older layout than final-5.

==============================  ==========  ============  ===============
Figure                          Limit       Measured      Run
==============================  ==========  ============  ===============
Static drop, ``VDD``            3%          2.64%         signoff-2 (L)
Static drop, ``VSS``            3%          2.70%         signoff-2 (L)
Static drop, ``VSS``                        18.9 mV       signoff-2 (L)
Worst place                                 key tags      signoff-2 (L)
Block power, sustained run                  455 mW        signoff-2 (L)
Of which macros                             363 mW        signoff-2 (L)
==============================  ==========  ============  ===============

The macro powers that the specification gives for the drop are 6 mW for
each 256x256, 3 mW for each 256x128 and 64x256, 2 mW for each two-port
128x64 and 1 mW for each 64x28 (152 mW for the 44 macros). The 2.70% holds
only with bumps at those points or closer. The drop of the package and the
chip's own grid down to the bumps adds to the block's. A chip that holds the
whole path to 3% therefore has 0.36% (``VDD``) and 0.30% (``VSS``) left for
its own share, on signoff-2's figures.

The drop and the power have not been measured on final-5. The sign-off run
on final-5 (signoff-3) replaces the rows above when it completes.

6. Clocks
=========

Both clocks enter on the south edge, and each drives its own tree inside the
block. The port budgets in the mode SDCs are counted from the mean clock
arrival at the block's registers. The chip's clock tree should therefore
take the block's clock pin as a sink with that insertion delay, so that the
neighbours' registers and the block's are clocked together. The arrivals
behind each clock pin are given in the table below, measured in views-2 on
final-5 with an ideal edge at the pin and one corner in each session (L).

============================================  ===============  ===============
Arrival after the clock pin (ps)              Slow (SS)        Fast (FF)
============================================  ===============  ===============
``clk``, 30,683 registers, mean               377.1            214.5
``clk``, registers, range                     349.3 to 424.1   194.6 to 241.1
``clk``, 1,196 port registers, mean           366.2            211.9
``clk``, 56 macro clock pins, mean            342.3            197.2
``reg_clk``, 190 registers, mean              164.0            98.1
============================================  ===============  ===============

The figures are mid-way between the early and late arrival of the rising
edge, with the 5% derate. The port registers are those that the data and
scan ports reach or are fed from. The final stage of final-5 drives the
clock pins with the specification's BUFx4 driver, which adds its delay and
slew, and times both corners in one session. It measured a mean of 409.2 ps
(SS) and 226.2 ps (FF) at the ``clk`` registers, 32.1 ps and 11.7 ps later
than views-2. The final stage does not report ``reg_clk``, so its arrivals
behind the driver have not been measured on final-5.

The Liberty models carry the insertion delay as clock tree paths and give
each clock pin a minimum period. Their figures in views-2, for the rising
edge at zero input slew, are given in the table below (L).

=================================  ================  ================
Clock pin figure (ps)              Slow model        Fast model
=================================  ================  ================
``clk``, insertion delay           316.9 to 433.6    181.8 to 245.7
``clk``, minimum period            719.4             532.1
``reg_clk``, insertion delay       154.4 to 169.0    92.7 to 102.4
``reg_clk``, minimum period        1,204.3           651.5
=================================  ================  ================

7. Views
========

``make views`` writes the views of one revision into ``build/views/REVISION/``
from its final folder, in about two minutes at 2 threads (views-2). The files
are listed in the table below, with their sizes in run views-2 (L).

============================  ====================================  =========
File                          Content                               Size
============================  ====================================  =========
``REVISION.gds``              Final GDS, a copy                     198 MB
``REVISION.lef``              LEF abstract, cell ``reasm``          6.3 MB
``REVISION.v``                Final netlist, taps and fill aside    15.5 MB
``REVISION_slow.lib``         Timing model, SS, 0.63 V, 100 C       3.4 MB
``REVISION_fast.lib``         Timing model, FF, 0.77 V, 0 C         3.4 MB
``REVISION_slow.spef``        Extracted parasitics                  247 MB
``REVISION_fast.spef``        Extracted parasitics                  247 MB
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
  extraction. Every net has the same total capacitance in both, and 40 of
  120,843 nets split their RC networks slightly differently in views-2 (L).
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
the SDC is read. In views-2 every session read its SDC without a warning.
Its slacks are given in the table below (L).

=========  ======  ==========  ==========
Mode       Corner  Setup (ps)  Hold (ps)
=========  ======  ==========  ==========
``func``   slow    +8.5        +7.1
``func``   fast    +162.8      +3.3
``shift``  slow    +362.5      +7.1
``shift``  fast    +552.8      +5.4
=========  ======  ==========  ==========

These are read with an ideal edge at the clock pins. The final stage of
final-5, with the BUFx4 driver on the clock pins, reports +4.6 ps of setup
at the slow corner and +3.3 ps of hold at the fast corner. The sign-off run
on final-5 (signoff-3) has not completed, so sign-off has not yet timed it.

8. Revisions
============

Each revision's views are selected by the make variable ``REVISION``. The
revisions and the final folders that they read are given in the table below.

=============  =======================================  ==========================
``REVISION``   Final folder                             Made by
=============  =======================================  ==========================
``reasm``      ``build/reasm/final/``                   ``make final``
``reasm_eco``  ``$(ECO_FINAL_DIR)``, by default         the ECN revision's ECO
               ``build/reasm_eco/final/``
=============  =======================================  ==========================

Every final folder holds ``reasm.odb``, ``reasm.gds``, ``reasm.v`` and
``reasm.def``. Both revisions keep the cell name ``reasm``, and their
libraries are named ``REVISION_slow`` and ``REVISION_fast``. ``VIEWS_INPUT``
points a revision at another folder. Make rebuilds the final layout first
unless it is told that the final DEF is current, for example
``make views -o build/reasm/final/reasm.def``. The ECN revision keeps the
outline, the pins, the macros and the clock tree, so its LEF is expected to
match the frozen design's. Its models and SPEF will differ.

9. Timing at the Chip
=====================

The chip's flat timing reads the block's netlist and each corner's SPEF
under the block's instance (``read_spef -path``). The sign-off command's
notes on closing (section "asap7, at 20,000 cells and more") found hold
inside a block 4 to 6 ps worse in flat timing than in the block alone, and
recommend leaving that margin in the block. The final stage of final-5
has a hold slack of +3.3 ps at the fast corner, and the views-2 read-back
gives the same +3.3 ps in the functional mode and +5.4 ps in scan shift.
Both are less than that margin. Flat timing at the chip can therefore show
hold misses inside the block of up to about 2.7 ps in the functional mode
and 0.6 ps in scan shift, and hold through the block must be judged flat,
not from the Liberty model alone.

The mode SDCs carry the specification's 75 ps limit on clock-path
transitions. The project's clock-slew check on final-5 finds three clock
pins over it at the slow corner, all below the leaf net
``clknet_leaf_6_clk`` and at most 80.8 ps. A chip that applies the same
limit in flat timing will see them.

10. Not Checked
===============

The following was not run or not checked in views-2.

- No chip reads these views yet. The Liberty models have not been compared
  with flat timing at a top, and the LEF has not been checked against the
  GDS in a chip-level DRC or LVS.
- The views of ``reasm_eco`` have not been built, because its database does
  not exist yet.
- The views rest on final-5, which has not passed a whole sign-off run. Its
  sign-off run (signoff-3) has not completed, and the static drop and block
  power of section 5 have not been measured on it.
- The arrivals behind the ``reg_clk`` pin with the BUFx4 driver have not
  been measured on final-5.
