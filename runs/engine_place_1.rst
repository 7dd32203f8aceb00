.. ==========================================================================
.. engine_place_1.rst  First placement of the engine
.. ==========================================================================

============================
Engine placement, first run
============================

1. Run
======

``make engine-place engine-check`` with the flow of commit 5e97388 and the
engine RTL of commit 4045901. The engine was synthesized with the slice as a
black box (LVT only), and placed with the slice as a hard block from the
abstract LEF and the slow-corner timing view of the placed slice
(slice_place_2). Timing is at SS with ideal clocks, 5% derates, 10% on the
codebook SRAMs and 27 ps of setup uncertainty.

2. Floorplan
============

The die follows from the slice abstract (124.69 x 107.73 um) and the spine:
four 16.72 um codebook SRAMs, two 9.72 um pin channels and 1.08 um toward
each slice give an 88.48 um spine, and with 10 um between a north and a south
slice the die is 337.88 x 225.45 um (1.50:1). The slices are placed R0 (SW),
MX (NW), MY (SE) and R180 (NE), all pins toward the spine in the 20 um on
each side of the centre line.

The codebook SRAMs stand upright in two pairs that face each other across
the channels, backs toward the slices. They cannot start at the centre line,
because the north slices' pins lie in the first 20 um above it and would face
the SRAMs' backs, so they stand from 138.81 to 222.81 um, 26 um north of the
centre line (112.7 um) and 2.6 um below the die's top. The north ports
(result stream, AHB-Lite, fabric clock and reset, test) are placed on the
north edge over the two pin channels, AHB-Lite over the west one.

3. Result
=========

The following table gives the placed figures.

=========================  =============
Figure                     Value
=========================  =============
Own cells (taps included)  18,000
SLVT cells                 0 (0%)
Own cell area              3,018 um2
Setup slack                +35.3 ps
TNS                        0
Hold slack (ideal clock)   +10.7 ps
Scan chains                1,080 to 1,081
Plain flops                10
=========================  =============

The ten plain flops are the two stages of the five synchronizers. The worst
paths run from a slice's scan output to the engine's scan output port in
func (about 390 ps through the spine against the 455 ps port budget), then
through the distance units:

.. code-block:: text

   u_slice_0 (scan_out[0]) -> scan_out[4]                                      392 ps   +35.3 ps
   u_distance_2.pair_sum[1][0] -> u_distance_2.distance[16]   28 cells          802 ps   +42.9 ps

4. Checks
=========

The floorplan check passed: aspect 1.499, 9.97 um between north and south
slices, slice orientations and pin sides, codebook pin sides, pins on their
edges, M7 as the top signal layer, four chains traced from scan_out back to
scan_in, and no scan flop outside them. ``signoff run
signoff/pqs_engine.toml --early`` on the placed DEF gave SIGNOFF PARTIAL
(lock, placement, sdc, constrained, exceptions).

5. Not checked
==============

The slice enters through a view with ideal clocks, so paths into and out of
the slices lack both trees' latencies. The logic that belongs north of the
codebook (result output registers, AHB-Lite slave, crossing) has only the
pin channels and a 2.6 um strip; its placement was not reviewed. The M8 and
M9 mesh was built but not analysed for drop, and no clock tree or route was
run at the engine. The crossing entries of the sign-off configuration are
judged only by a full run, which was not made.
