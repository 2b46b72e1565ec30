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
The block is not signed off yet. Its open items (V6 via spacing in the power
grid, port skew at three port registers) need a new layout, so every layout
figure below will move once more.

Figures marked (L) are measured on a layout and will change when the final
layout is rebuilt. Each names its run. Run views-1 is the views of commit
80232c5 built on the final-3 database, whose flow ran at commit 0702e63. The
sign-off run signoff-2 was made on final-2, whose layout differs from
final-3 in the threshold voltage of two cells.

2. Outline
==========

The outline is a rectangle with its origin at the lower-left corner. Its
figures are given in the table below, from the final DEF's DIEAREA.

===============================  ==========================
Item                             Value
===============================  ==========================
Die                              374.814 x 345.060 um
Die area                         129,333 um²
Core inset from the die edge     2.16 um on every side
Class in the LEF                 ``BLOCK``, no site
===============================  ==========================

The outline follows from the synthesized netlist of the frozen RTL, so a
rebuild of the layout keeps it.

3. Pins
=======

Every signal pin is a 0.024 x 0.084 um shape at the die edge, on M4 on the
west and east edges and on M5 on the south edge. The north edge has no
signal pin. The sides and spans are given in the table below, from the
views-1 abstract (L).

===================================  ======  =====  ==================================
Pins                                 Side    Layer  Span along the edge (um)
===================================  ======  =====  ==================================
``s_axis_*`` (578 in, 1 out)         west    M4     y 119.040 to 228.312
``m_axis_*`` (578 out, 1 in)         east    M4     y 163.872 to 247.320
``clk``                              south   M5     x 198.912
``reg_clk``                          south   M5     x 168.672
Other ``reg_*``, ``rst_n``           south   M5     x 39.264 to 128.472
``scan_mode``                        south   M5     x 128.256
``scan_en``                          south   M5     x 8.352
``scan_in``, ``scan_out`` (16 each)  south   M5     x 0.768 to 356.376, chain by chain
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
put the monitor inside the block's outline. The egress pins end 55.6 um
below the corner.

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
on ``VSS``). The results are given in the table below.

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
its own share.

6. Clocks
=========

Both clocks enter on the south edge, and each drives its own tree inside the
block. The port budgets in the mode SDCs are counted from the mean clock
arrival at the block's registers. The chip's clock tree should therefore
take the block's clock pin as a sink with that insertion delay, so that the
neighbours' registers and the block's are clocked together. The arrivals
behind each clock pin are given in the table below, measured in views-1 with
an ideal edge at the pin and one corner in each session (L).

============================================  ===============  ===============
Arrival after the clock pin (ps)              Slow (SS)        Fast (FF)
============================================  ===============  ===============
``clk``, 30,683 registers, mean               384.2            222.4
``clk``, registers, range                     362.3 to 443.0   208.2 to 260.6
``clk``, 1,165 stream port registers, mean    374.1            218.2
``clk``, 56 macro clock pins, mean            349.4            203.7
``reg_clk``, 190 registers, mean              172.9            104.3
============================================  ===============  ===============

The figures are mid-way between the early and late arrival of the rising
edge, with the 5% derate. Sign-off drives the clock pins with the
specification's BUFx4 driver, which adds its delay and slew: signoff-2
measured 421.1 ps (SS) and 238.4 ps (FF) on ``clk`` and 200.8 ps and 115.3
ps on ``reg_clk``. The Liberty models carry the insertion delay as clock tree
paths, at zero input slew 260.8 to 450.0 ps (slow) and 151.8 to 264.7 ps
(fast) on ``clk``.

7. Views
========

``make views`` writes the views of one revision into ``build/views/REVISION/``
from its final folder, in about a minute at 4 threads. The files are listed
in the table below, with their sizes in run views-1 (L).

============================  ====================================  =========
File                          Content                               Size
============================  ====================================  =========
``REVISION.gds``              Final GDS, a copy                     207 MB
``REVISION.lef``              LEF abstract, cell ``reasm``          6.1 MB
``REVISION.v``                Final netlist, taps and fill aside    15.3 MB
``REVISION_slow.lib``         Timing model, SS, 0.63 V, 100 C       3.4 MB
``REVISION_fast.lib``         Timing model, FF, 0.77 V, 0 C         3.3 MB
``REVISION_slow.spef``        Extracted parasitics                  260 MB
``REVISION_fast.spef``        Extracted parasitics                  260 MB
``REVISION_func.sdc``         Functional mode constraints           6.1 kB
``REVISION_shift.sdc``        Scan shift mode constraints           4.8 kB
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
  extraction. Every net has the same total capacitance in both, and 19 of
  120,480 nets split their RC networks slightly differently (L).
- The models cover the functional mode. ``scan_en`` and ``scan_mode`` have
  no arcs there, because the mode holds them low, and ``rst_n`` and
  ``reg_rst_n`` have setup arcs only, because hold does not apply to them.
  Scan shift is timed at the chip from the shift SDC, flat.
- Timing exceptions with ``-to`` (the crossings between ``clk`` and
  ``reg_clk``) are left out of the models. They bound internal paths, and a
  port path that they would relax is modelled tighter without them.
- The GDS holds the 44 macros as empty cells, because the kit has no layout
  for them. The chip's GDS merge must supply them.
- The mode SDCs source the sign-off command's SDC helper for the clock
  arrival that the port budgets are counted from.

``make views-check`` reads each mode's SDC back in OpenSTA, on the hand-off
netlist and SPEF, at each corner, and fails on any warning or error while
the SDC is read. Its slacks are given in the table below (L).

=========  ======  ==========  ==========
Mode       Corner  Setup (ps)  Hold (ps)
=========  ======  ==========  ==========
``func``   slow    +18.9       +14.9
``func``   fast    +174.5      +6.1
``shift``  slow    +513.8      +22.0
``shift``  fast    +630.5      +6.1
=========  ======  ==========  ==========

These are read with an ideal edge at the clock pins. Sign-off, with the
BUFx4 driver, measured +21.3 ps setup and +3.7 ps hold on final-3.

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
recommend leaving that margin in the block. This block has +3.7 ps of hold
at the fast corner (final-3), less than that margin. Flat timing at the chip
can therefore show hold misses inside the block of up to about 2.3 ps, and
hold through the block must be judged flat, not from the Liberty model
alone.

10. Not Checked
===============

The following was not run or not checked in views-1.

- No chip reads these views yet. The Liberty models have not been compared
  with flat timing at a top, and the LEF has not been checked against the
  GDS in a chip-level DRC or LVS.
- The views of ``reasm_eco`` have not been built, because its database does
  not exist yet.
- The views rest on final-3, which has not passed a whole sign-off run.
