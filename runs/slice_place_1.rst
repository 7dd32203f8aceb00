.. ==========================================================================
.. slice_place_1.rst  First placement of the slice
.. ==========================================================================

===========================
Slice placement, first run
===========================

1. Run
======

``make ci-flow`` and ``make slice-abstract`` on the slice RTL of commit
00ffbfd with the flow of commit b0e9eb0: synthesis (LVT), floorplan, scan
swap, power grid, timing-driven global placement, stitching of four chains,
port buffers, electrical and setup repair, detailed placement. Timing is at
SS with ideal clocks, 5% derates on cells and nets, 10% on the table SRAMs
and 27 ps of setup uncertainty, from a fresh read of the saved database.

2. Floorplan
============

The outline follows from the synthesized area: 4,327 um2 of cells with every
flop counted as its scan twin, plus 2,889 um2 of banks, at 56% gives a core
of 12,935 um2. The engine's 1.5:1 die with an 88.48 um spine and 10 um
between slices then sets a die of 124.63 x 107.73 um. The banks stand in two
rows of four (R270 on the south row, R90 on the north row, so that all pins
face the middle), and the 328 pins take every M4 track of the top 20 um of
the east edge.

3. Result
=========

The following table gives the placed figures.

============================  ===========
Figure                        Value
============================  ===========
Cells (taps included)         25,062
SLVT cells                    0 (0%)
Cell area                     4,608 um2
Utilization (cells, banks)    58.0%
Setup slack, all endpoints    +52.3 ps
Setup slack, loop registers   +52.3 ps
Setup slack, grant registers  +57.3 ps
TNS                           0
Hold slack (ideal clock)      +11.3 ps
Scan chains                   4 x 1,776
============================  ===========

The worst paths all end in the allocation loop. Each runs from a lane's
shadow counts or its shadow request flag, through both allocator iterations
and the lane swap, back into a lane's counts:

.. code-block:: text

   g_lane[2].u_lane.shadow_count[21] -> g_lane[0].u_lane.loop_remaining[0]   25 cells  806.3 ps  +52.3 ps
   g_lane[2].u_lane.shadow_count[21] -> g_lane[4].u_lane.loop_active         25 cells  791.6 ps  +53.8 ps
   g_lane[0].u_lane.loop_shadow_request -> g_lane[3].u_lane.loop_remaining[1]
                                                                             24 cells  802.9 ps  +54.8 ps
   g_lane[2].u_lane.shadow_count[21] -> u_allocator.grant_valid[0]           24 cells  800.4 ps  +57.3 ps

The placed slice met the loop target (within 5% of the period) with LVT
alone, so no SLVT cell is used yet. The grant registers keep 57 ps, above
the 40 ps that the ECO needs.

4. Checks
=========

The floorplan check passed (utilization, keep-outs, pin side and band, bank
orientation by pin side, layers, four chains traced from scan_out back to
scan_in, 64 bank pointer flops) and failed on a damaged copy with one bank
turned and one pin moved (``make slice-check-fault``). The placed netlist was
proved equal to the RTL with scan_en held at 0. ``signoff run
signoff/pqs_slice.toml --early`` on the placed DEF gave SIGNOFF PARTIAL with
lock, placement, sdc, constrained and exceptions passing.

5. Not checked
==============

No clock tree was built, so the slacks rest on ideal clocks and exclude the
clock gates' insertion delay. Hold is not meaningful before the tree and was
not repaired. The turned banks were not routed in this run. The trial route
that followed (slice_route_trial) found their pins unreachable, and the next
placement (slice_place_2) stands them upright.
