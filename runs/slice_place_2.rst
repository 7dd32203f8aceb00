.. ==========================================================================
.. slice_place_2.rst  Slice placement with upright banks
.. ==========================================================================

=================================
Slice placement, upright banks
=================================

1. Run
======

``make ci-flow``, then ``make slice-route`` (draft clock tree and route
scripts), with the flow of commit 5e97388 and the slice RTL of commit
00ffbfd. Synthesis used LVT only. Timing is at SS with 5% derates on cells
and nets, 10% on the table SRAMs and 27 ps of setup uncertainty, from a
fresh read of each saved database: ideal clocks at placement, propagated
clocks behind the tree, extracted wires after routing.

2. Result
=========

The following table gives the figures of each stage.

==============================  ==========  ===========  ===========
Figure                          Placed      Clock tree   Routed
==============================  ==========  ===========  ===========
Cells (taps included)           25,258      26,849       26,920
SLVT cells                      0           0            0
Cell area (um2)                 4,622       4,929        4,923
Utilization (cells, banks)      58.1%       60.4%        60.4%
Setup slack, all endpoints      +55.3 ps    +29.3 ps     +10.4 ps
Setup slack, loop registers     +55.9 ps    +29.8 ps     +23.2 ps
Setup slack, grant registers    +55.3 ps    +33.1 ps     +32.0 ps
TNS                             0           0            0
Hold slack                      +11.3 ps    +8.8 ps      +8.7 ps
Global route overflow           -           -            0
Router violations               -           -            0
==============================  ==========  ===========  ===========

The die is 124.69 x 107.73 um (core 122.53 x 105.57 um). The banks are
16.72 x 21.60 um, with channels of 9.86 and 19.72 um. The four chains hold
1,776 scan flops each, and the 64 bank pointer flops are kept by name.

The worst placed paths end in the allocation loop, from a lane's shadow
counts through both allocator iterations and the lane swap back into a
lane's counts, about 25 cells deep:

.. code-block:: text

   g_lane[2].u_lane.shadow_count[21] -> g_lane[0].u_lane.loop_remaining[0]   806 ps   +52 ps
   g_lane[0].u_lane.loop_shadow_request -> g_lane[3].u_lane.loop_remaining[1] 803 ps   +55 ps

After routing the worst endpoints are clock gate enables behind
``res_ready``, where hold buffers for the 0 ps minimum input delay stand in
the path (+10.4 ps). The grant registers keep +32.0 ps after routing, below
the 40 ps that the ECO needs, so the loop is the first place for SLVT cells.

3. Checks
=========

The floorplan check passed and failed on a damaged copy (one bank mirrored,
one pin moved). The placed netlist was proved equal to the RTL with scan_en
held at 0. The early sign-off run on the placed DEF of the turned floorplan
gave SIGNOFF PARTIAL; the constraints and taps that it judges did not change.

4. Not checked
==============

The clock tree and route scripts are drafts: the SRAM clock pins ride on
the register tree, hold was repaired at SS only, and no FF corner, antenna,
fill or GDS step was run. The routed slack rests on the layout tool's own
extraction, not on sign-off's.
