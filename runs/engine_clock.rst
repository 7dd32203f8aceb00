.. ==========================================================================
.. engine_clock.rst  Engine clock trees balanced to the slices
.. ==========================================================================

==================================
Engine clock trees and scan shift
==================================

1. Run
======

``make engine-gds`` with the flow of commits ba46ea5 to f07548f, each time
followed by ``signoff run signoff/pqs_engine.toml --only`` on timing and
crossings. The slices enter through the views of their final layout.

2. Balance to the slices
========================

In the draft route the tree builder reached the engine's registers after
122 ps and the slices' clock pins after up to 364 ps, so that the registers
inside the slices were clocked far later than the engine's own. The slices'
clock pins and the codebook's are now taken off before the tree is built.
The slices are then fed from the port through one buffer among their clock
pins, and buffers at the root of the engine's tree delay it until its
registers meet the slices' registers, whose latency is the slice pin's
arrival plus the view's clock tree delay (221 ps at SS):

.. code-block:: text

   clock: registers at 225.4 ps, block registers at 338.7 ps (221.2 ps inside)
   clock: registers at 241.2 ps, block registers at 338.7 ps (221.2 ps inside)
   ...
   clock: registers at 335.5 ps, block registers at 338.7 ps (221.2 ps inside)

3. Scan shift
=============

The first sign-off timing of the balanced engine failed hold in shift, where
both clocks come in phase from the tester and are timed together. The
fabric tree, left at 110 ps, launched the AHB-Lite slave's held data into
the codebook SRAMs, which the core tree clocks at 335 ps:

.. code-block:: text

   fail hold/shift/SS: -0.25322 ns (at least 0), u_ahb_slave.hold_data[124]$_DFFE_PP_/QN to u_codebook_0.u_sram/wd_in[124]; 549 of 10426 endpoints miss

The fabric tree is now delayed to the core tree's latency in the same way.
That left the SRAMs' own 50 ps of hold on the same paths, which the
functional mode does not check because the crossing has no hold
requirement there. The clock stage therefore repairs hold a second time
under the shift constraints alone.

The following table shows the worst hold slack in shift after each step.

=================================  ===========  ===========  ===========
Step                               SS           TT           FF
=================================  ===========  ===========  ===========
Core tree balanced to the slices   -253.2 ps    -211.6 ps    -190.6 ps
Fabric tree delayed to the core    -48.1 ps     -49.9 ps     -59.2 ps
Hold repaired in shift as well     met          met          met
=================================  ===========  ===========  ===========

The shift repair added about 2,000 hold buffers at the clock stage, and all
36 slack items then passed (worst hold +1.9 ps, worst setup +53.3 ps).

4. Crossings
============

With the reset synchronizer's bypass gated by ``test_mode`` in the RTL
(commit 08f9ce5), both reset items pass. The run then showed one crossing
with no entry, the ready level's echo into its core synchronizer, which now
has its own synchroniser entry.

5. Not checked
==============

These runs judged timing and crossings alone. The engine's power, drop,
DRC and LVS are in the whole run (engine_signoff_1).
