.. ==========================================================================
.. slice_cells_1.rst  Cells added after synthesis, by kind and cause
.. ==========================================================================

====================================
Cells added after synthesis
====================================

1. Breakdown
============

``scripts/cell_breakdown.tcl`` compares the instance names of a level's
stage netlists with its synthesized netlist and sorts every added cell by
kind and by the stage that added it. Hold buffers are sorted further by the
endpoint that their chain serves, with the worst hold slack through each
class at SS and FF on extracted wires. It was run on the databases of
slice_signoff_2 and engine_signoff_1.

The following table gives the slice's added cells (23,313 synthesized, 143
removed, 32,530 routed).

==================  ======  ======  ======  ======
Kind                Place   Clock   Route   Total
==================  ======  ======  ======  ======
Clock tree          0       1,122   0       1,122
Port buffers        326     0       0       326
Hold                0       3,768   2,108   5,876
Setup repair        1,320   0       0       1,320
Slew, capacitance   186     0       0       186
Scan enable tree    527     0       3       530
==================  ======  ======  ======  ======

The following table gives the slice's hold buffers by endpoint class.

==========================  =======  =========================
Endpoint                    Buffers  Worst hold SS / FF (ps)
==========================  =======  =========================
Scan input                  4,057    29.7 / 12.3
Scan input and logic        180      29.3 / 11.9
Register data input         1,111    41.8 / 15.7
Logic                       213      53.0 / 17.1
Bank address and enable     160      93.0 / 21.5
Bank write data             155      103.1 / 16.4
==========================  =======  =========================

The engine added 7,339 cells to its own 15,721: 3,856 hold buffers (1,299
on logic, 926 on register inputs, 914 on scan inputs, 665 on codebook
write data, 44 on codebook address and enable), 1,323 slew buffers (1,207
of them on global routes), 685 setup repairs, 525 port buffers, 478 tree
buffers and 472 in the scan enable tree.

2. Causes
=========

The tree was built again from the signed-off placement and hold was read
before any repair at FF.

- Margin. Of 7,104 scan inputs only 165 failed, but 4,051 were under the
  14 ps that the route stage gave every path. Between placement estimates
  and extraction, hold moved by a median of 0.1 ps at scan inputs (first
  percentile -3.3 ps) and -6.2 ps at register inputs, but by up to 22.6 ps
  at the banks. Of the register inputs that failed, 226 of 231 were fed
  from input ports.
- Chains across clock leaves. The chains are stitched by place before the
  tree. Grouping each chain's flops by leaf, with the later clocked leaves
  first in stretches of 64 flops, cut the failing scan inputs from 165 to
  17, at twice the scan wire (12.2 to 25.1 mm).
- Skew. The tree's own skew was 16.8 ps, but the SLVT step on the grant
  paths swapped 16 tree buffers to SLVT (the root, levels 1 and 2 and leaf
  buffers), because a path's pins include its launch clock. Those branches
  then clocked early: the registers spread 54.0 ps at SS, 20.8 ps with the
  buffers put back.
- Banks. Hung on the parent of their nearest register's leaf, the banks
  were clocked up to 53 ps after the registers that feed them, against a
  50 ps input hold; hung one level higher, the banks' inputs that failed at
  FF fell from 88 to 14.
- Ports. The slice's data inputs had a minimum input delay of 0 ps, while
  the engine's driving registers, clocked with the slice's registers within
  8 ps, take at least 25 ps from clock to output at FF.

3. Fixes
========

Commits 6cd49d2, 9dd5df4 and 3d752dd:

- hold margins by endpoint class: 10 ps at the clock stage and 14 ps on
  global routes into the banks, 0 and 4 ps on every other path;
- chains ordered again by clock leaf after the tree (slice and engine);
- the SRAMs of both levels clocked one tree level above their nearest
  register's leaf;
- the SLVT step leaves the clock tree alone;
- a 15 ps minimum input delay at the slice's data inputs, 0 at its scan
  inputs (specification, section 10.6);
- the engine's shift repair kept to the paths that are timed in shift alone
  (crossings and reset pins).

4. Figures
==========

The following table compares the routed levels before and after. The
slice_cells_1 column is the slice on its old floorplan with the first three
fixes, in the layout tool's figures; the other columns give sign-off's
figures of slice_signoff_2, engine_signoff_1 and the release run
(release_2), whose slice has the outline that follows from the new growth.

==================================  ==========  ========  ==========  ==========  ==========
Figure                              Slice       Cells 1   Slice       Engine      Engine
                                    before      (slice)   release     before      release
==================================  ==========  ========  ==========  ==========  ==========
Cells as placed                     32,530      28,048    27,848      23,056      22,460
Hold buffers                        5,876       1,605     1,493       3,856       2,978
Setup slack at SS (ps)              +43.3       +44.4     +57.8       +30.0       +24.0
Hold slack at FF (ps)               +9.7        +7.6      +7.3        +0.4        +9.8
Clock skew (ps)                     50.7        \-        17.1        27.9        31.1
==================================  ==========  ========  ==========  ==========  ==========

The whole engine came from 153,176 cells to 133,852 (four slices and the
engine's own), against about 107,000 within 15% in the targets check, which
therefore still misses (section 5).

5. What remains
===============

The remaining added cells of a slice are the tree (1,095, with a buffer
under each of its 947 clock gates), setup repair for the 40 ps that the ECO
needs on the grant registers (1,171), the hold buffers (1,493), the scan
enable tree (526) and the port buffers (326). Built with the gated nets left
to their gates, the tree lost 916 buffers but gave 153 ps of slew at the
registers and took 16 ps from the allocation loop, so the gates would have
to be sized up first; this was not tried. The engine's 1,480 slew buffers
on global routes sit on short nets (under 50 um) behind one-drive cells and
were not looked into further. The specification gives the planned size with
this breakdown (section 10.7).
