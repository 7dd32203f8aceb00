.. ==========================================================================
.. slice_place_3.rst  Slice placement repaired to 40 ps
.. ==========================================================================

======================================
Slice placement with a repair margin
======================================

1. Run
======

``make ci-flow slice-route`` with the flow of commit ba90e23 and the slice
RTL of commit 00ffbfd. The only change from slice_place_2 is the setup
target of the timing repair at placement, 40 ps in place of 0.

2. Cause
========

The ECO of the bank pointers feeds every grant into a pointer register, so
the base layout must keep at least 40 ps of setup slack at SS on the grants.
In slice_place_2 the grant registers had 55 ps at placement, but the clock
tree (skew and the clock gates' early clock) and the routed wires took 25 to
30 ps, and 32 ps were left after routing.

3. Before and after
===================

The following table compares the two runs after routing (extracted wires,
propagated clock).

==============================  ===============  ===============
Figure                          Margin 0 ps      Margin 40 ps
==============================  ===============  ===============
Setup slack, all endpoints      +10.4 ps         +43.8 ps
Setup slack, loop registers     +23.2 ps         +43.8 ps
Setup slack, grant registers    +32.0 ps         +52.2 ps
Hold slack                      +8.7 ps          +10.2 ps
Cells (taps included)           26,920           27,236
Cell area                       4,923 um2        4,983 um2
Utilization (cells, banks)      60.4%            60.9%
SLVT cells                      0                0
Router violations               0                0
==============================  ===============  ===============

At placement the slice now has +70.4 ps on every endpoint and +78.2 ps on the
grant registers (25,382 cells, 4,639 um2, 58.2%). The worst placed paths
still end in the lane state of the allocation loop. The margin costs 1.2% of
cell area and no SLVT cell, so the SLVT budget stays free for the ECO.

4. Checks and what was not run
==============================

The floorplan check, its damaged-input run, the flow's fault runs and the
equivalence check passed as in slice_place_2. The early sign-off run on the
new placed DEF gave SIGNOFF PARTIAL. Hold was repaired at SS only, and the
routed slack rests on the layout tool's own extraction.
