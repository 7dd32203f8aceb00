.. ==========================================================================
.. slice_lanes.rst  Slice cell count against the lane count
.. ==========================================================================

=============================
Slice size against LANES
=============================

1. Run
======

The slice RTL was synthesized at the slow corner for LANES = 6, 7 and 8
(``make slice-lanes``), LVT only, with registers kept by name, scan-ready
flops and clock gates on load-enabled registers outside the allocation loop.
The RTL was that of commit 00ffbfd.

2. Result
=========

The following table gives the cell count and area of each build.

=====  ======  ==========  =============================
LANES  Cells   Area (um2)  Distance from 23,000 cells
=====  ======  ==========  =============================
6      19,596  5,993       -3,404
7      21,513  6,294       -1,487
8      23,321  6,580       +321
=====  ======  ==========  =============================

The areas include the eight table SRAMs (2,889 um2). LANES = 8 comes
nearest to the planned 23,000 cells per slice, so the plan's lane count
stands. The engine's own logic came to 15,705 cells (7,906 um2 with the four
codebook SRAMs) at the same settings, against an estimate of 15,000.

3. Not checked
==============

These are synthesis figures. The placed slice has about 1,700 more cells
(taps, port buffers, the scan_en tree and repair buffers).
