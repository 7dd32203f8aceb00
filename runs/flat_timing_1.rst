.. ==========================================================================
.. flat_timing_1.rst  Shift hold miss in flat timing
.. ==========================================================================

=================================
Flat timing, shift hold at FF
=================================

1. Failing path
===============

``make flat-timing`` times the engine and its four slices flat from their
routed netlists, each slice's SPEF read once per instance. On the layouts of
engine_signoff_1 it read shift hold at FF as -0.2 ps, with one failing
endpoint, while the slice alone read +9.7 ps at sign-off. The pending list
put the miss inside a slice. It is not there:

.. code-block:: text

   Startpoint: u_crossing_core.ready$_DFFE_PP_ (core_clk)
   Endpoint:   u_ahb_slave.u_ready_sync.stage_1$_DFF_P_ (fabric_clk)
   launch clock 173.18   data 46.86   arrival 220.04
   capture clock 201.98   uncertainty 8.00   CRPR 0.00   library hold 10.31
   slack -0.25

The path is the ready level of the crossing into the fabric side's
synchronizer. The functional constraints give it no hold check; in shift
both clocks are timed together and it has one. The engine timed alone with
the slice's FF view reads the same -0.25 ps, and sign-off read it at
+0.4 ps, the difference being extraction alone.

2. Inside the slices
====================

On the slice's own worst hold path (table write data into bank 5), flat
timing and the slice alone agree at +10.35 ps. The slice's clock pin
arrives 55.6 ps later in the engine than the slice's constraints assume;
launch and capture move apart by 8.04 ps, and common-path pessimism removal
gives back exactly 8.04 ps, because the difference lies above the slice
pin. The slew at the slice's clock pin (57 to 59 ps, against 18 to 19 ps
from the block's port driver) is likewise on the common path. Interface
hold was +52.6 ps into the slices and +45.6 ps out of them.

3. Cause and fix
================

The engine's clock stage repaired shift hold on placement estimates, where
this endpoint read +27.4 ps; once routed, the launch clock came out 24.5 ps
earlier and the data 7.3 ps faster. The route stage repaired hold under the
functional constraints alone. It now repairs shift hold again on global
routes (commit c494fda).

The first form of that repair took every hold path again with the shift
mode's room for setup, and put two hold buffers (25 ps) on a distance
unit's adder path: setup fell from +30.7 to +11.9 ps at route, while that
path's hold stood at +31 ps at FF. Leaving out every path within one clock
brought the reset pins' shift hold to -38.2 ps at SS. The repair now leaves
out the paths between registers of one clock and the data ports' paths,
which the functional repair holds to the same check, and repairs the
crossings and the reset pins (commit 3d752dd).

4. Figures
==========

The following table gives the flat timing of the layouts before and after
(worst hold, ps). The after column is the project's check in the release
run (release_2).

=================  ===================  =======================
Run                engine_signoff_1     release_2
=================  ===================  =======================
func, SS           passed               25.4
func, FF           passed               7.5
shift, SS          passed               25.4
shift, FF          -0.2                 7.5
Into slices, FF    52.6                 33.3
Out of slices, FF  45.6                 52.9
=================  ===================  =======================

The worst hold of the release run lies inside a slice in both modes, and
its setup is +20.1 ps at SS in the functional mode.
