.. ==========================================================================
.. engine_route_trial.rst  Trial route of the engine
.. ==========================================================================

==========================
Engine trial route
==========================

1. Run
======

``make engine-route`` (draft clock tree and route scripts) on the placed
engine, first with the flow of commit ba90e23 and then, after the fixes
below, in a clean checkout of commit 80adb88 (engine RTL of commit 86255a2).
The aim was to find faults of the floorplan and grid before they are built
upon.

2. Findings and fixes
=====================

The first route ended with 73 violations:

.. code-block:: text

   violation type: Metal Spacing   srcs: net:VDD net:VSS   (2.8000, -0.0090) - (3.6000, 225.4590) on Layer M9
   violation type: Short           srcs: net:query_tdata[98] net:VSS   (151.4400, -0.0230) - (151.4400, 0.0000) on Layer M5
   [WARNING DRT-9910] 73 violations are left after 6 rounds; this layout does not close.

- The M8 and M9 straps of 1.6 um stood 0.8 um apart. The technology wants
  1.0 um beside metal of 1.0 um width over a parallel run of 1.8 um, so the
  straps now keep 1.2 um.
- The core reached the die's north and south edges, so rails and straps ran
  under the stream and result pins. The core now stops 1.08 um short of both
  edges, and the slices stand inside it (the die grows to 227.61 um, 1.48:1).
- Pins at the edge of the east pin channel touched codebook SRAM 3, which
  blocks M1 to M4. Pins keep 1 um from the SRAMs' sides.

3. Before and after
===================

The following table compares the two routes.

==========================  ===========  ===========
Figure                      Before       After
==========================  ===========  ===========
Router violations           73           0
check_wiring faults         0            0
Die (um)                    337.88 x     337.88 x
                            225.45       227.61
Setup slack, routed         not timed    +63.0 ps
Hold slack, routed (SS)     not timed    +4.1 ps
Cells (taps included)       -            18,643
==========================  ===========  ===========

4. Not checked
==============

The engine's clock tree is not balanced with the slices' trees: the core
tree reached the engine's registers after 122 ps and the slices' clock pins
after up to 364 ps (242 ps of skew), because the tree builder takes the
slice views' latency as a load and not as a delay to match. Hold was
repaired at SS only, and the routed slack rests on the slice views and on
the layout tool's own extraction. No drop analysis of the M8 and M9 mesh
was run.
