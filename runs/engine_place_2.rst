.. ==========================================================================
.. engine_place_2.rst  Engine on clocked slice views, trial route
.. ==========================================================================

===============================================
Engine placement on clocked slice views
===============================================

1. Run
======

``make engine-place engine-check engine-equivalence`` in a clean checkout of
commit 2511b0f (engine RTL of commit 35272b4), on the slice of
slice_place_3, and before that ``make engine-route`` with the flow of commit
ba90e23. The clock tree and route scripts are first drafts. The trial route
and its fixes are in engine_route_trial.

2. Causes and fixes
===================

The first engine clock tree gave the core clock 1.3 ns of latency and 3.25 ns
of slew. The slice's timing view had been written from the placed slice, so
its ``core_clk`` pin carried the load of all 7,104 registers (2,626 fF) and
no latency. The views are now written behind the slice's clock tree: the pin
carries 8.5 fF and the view holds the tree's latency (about 230 ps), which
also moves every slice output about 230 ps later.

With those views, the slice scan outputs missed the engine's scan output
budget by 2.4 ps. The scan ports carry nothing in functional mode, so their
func budget is now a third of the period (300 ps) in the constraints and in
the sign-off settings.

A trial route left spacing faults between neighbouring engine pins placed on
adjacent tracks. Engine pins now keep two tracks apart.

3. Result
=========

The following table gives the placed figures.

=========================  =============
Figure                     Value
=========================  =============
Own cells (taps included)  17,833
SLVT cells                 0 (0%)
Own cell area              3,009 um2
Setup slack                +65.0 ps
TNS                        0
Hold slack (ideal clock)   +10.6 ps
=========================  =============

Synthesis gave 15,866 cells (7,916 um2 with the codebook SRAMs). The worst
paths run from a slice's ``vec_ready`` into the code intake's ready register,
and inside the distance units:

.. code-block:: text

   u_slice_1 (vec_ready) -> u_code_intake.ready_q                20 cells   788 ps   +65.0 ps
   u_distance_1.pair_sum[1][0] -> u_distance_1.distance[16]      25 cells   774 ps   +70.7 ps

The floorplan check passed, the placed netlist was proved equal to the RTL
with the slices compared at their pins, and the early sign-off run on the
placed DEF gave SIGNOFF PARTIAL.

4. Not checked
==============

Hold was not repaired at FF, the engine tree is not balanced with the
slices' trees, and the M8 and M9 mesh was not analysed for drop. The
crossing entries of the sign-off settings were not judged (a full run).
