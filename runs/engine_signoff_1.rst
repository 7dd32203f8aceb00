.. ==========================================================================
.. engine_signoff_1.rst  First whole sign-off runs of the engine
.. ==========================================================================

==================================
Engine to GDS, first sign-off runs
==================================

1. Run
======

``make engine-gds handoff`` with the flow of commit 159f9a7 and the engine
RTL of commit 08f9ce5, on the signed-off slice (slice_signoff_2), then
``signoff run signoff/pqs_engine.toml --out build/signoff_full/pqs_engine
--record``. The first whole run was stopped once it had shown its faults;
the second ran on a GDS merged again with the fix below (commit ca919b6).

2. Findings and fixes
=====================

LVS of the first run found the three mirrored slices away from their places:

.. code-block:: text

   FAIL  lvs          1 of 3 items passed, 635 s
         fail gds/cells: 6 cells differ between the GDS and the database: u_slice_1 (pqs_slice) is not at its place in the GDS, ...

The GDS merge passed the slice's abstract to the LEF reader by a path
relative to the project, which the reader takes from the DEF's folder. It
found no such macro, gave it no size, and placed each mirrored instance
about its lower left corner instead of its outline. All paths are now made
absolute, and the merged slices lie on the database's outlines.

Gate-level simulation fails in every run, from random and all-ones starts,
before the first reset:

.. code-block:: text

   fail final/test=workload: fails from seed2, seed3, ones: %Error: pqs_allocator.sv:182: Assertion failed in pqs_engine_tb.dut.u_u_slice_0.u_allocator.g_check_bank[0].a_bank_pointer_one_hot

The slices are simulated as RTL at this level. Their assertions are disabled
while the slice reset is unknown, but the engine's registered copy of that
reset starts at a random known value, so the bank pointers are checked
before any reset. This is an item of the RTL, listed in the pending file.

The static drop fails on both rails (section 3). The drop follows the place
of the bumps over the slices: the layout tool's own analysis, with each slice
at its 52.5 mW, gave the following figures.

=======================================  ==========  ==========
Grid and bumps                           VDD         VSS
=======================================  ==========  ==========
Straps 1.6 um, pattern as built          2.20%       6.17%
Straps 2.0 um (M8 and M9 maximum)        1.98%       5.75%
Bump places of the two nets exchanged    6.81%       2.61%
=======================================  ==========  ==========

The net whose bumps lie within 5 um of the slice centres drops the least,
whichever it is. Sign-off reads about 1.4 times the layout tool's figures.

3. Sign-off report
==================

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 127 s
   PASS  slack        36 of 36 items passed, 333 s
   PASS  lvs          7 of 7 items passed, 922 s
   FAIL  ir           0 of 2 items passed, 1076 s
         fail drop/VDD: 3.1267 % (at most 2), 21.9 mV at u_slice_3 (289.305, 182.943)
         fail drop/VSS: 8.4686 % (at most 2), 59.3 mV at u_slice_0 (66.933, 56.697)
   FAIL  drc          3 of 4 items passed, 2619 s
         fail rule/M7.W.2: 256 of 'Max. horizontal width of M7 : 640nm' at (177.60, 99.18) in pqs_engine, ...
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       1 of 1 items passed, 40 s
   SIGNOFF FAIL pqs_engine (not signed off): 27 passed; failed: gatesim, ir, drc

The DRC markers sit where the grid's stacked vias from M6 to the 1.6 um M9
straps land on M7: the via pads there take the strap's width, 160 of them
over the slices and 96 in the spine. The stacks need M7 straps of at most
0.64 um, or vias no wider than that, which this run could not take up. The
pending list was written during this run, so the verdict is FAIL and not
OPEN.

4. Figures
==========

The following table gives the sign-off figures of the second run.

===============================  ==============================
Figure                           Value
===============================  ==============================
Verdict                          FAIL (gatesim, ir, drc)
Setup slack func SS / TT / FF    +30.0 / +145.1 / +206.9 ps
Hold slack func SS / TT / FF     +20.2 / +13.3 / +8.5 ps
Setup slack shift SS             +4,600 ps
Hold slack shift SS / TT / FF    +4.5 / +3.4 / +0.4 ps
Clock latency, skew              312, 27.9 ps
Port skew, clock slew            11.3 ps, 26.1 ps
Utilization (cells, SRAMs and    82.8%
slices over the core)
Cells placed (fill excluded)     23,056 (engine's own)
Power (workload scan)            248.8 mW (slices 4 x 52.5 mW)
Static drop VDD / VSS            3.13% / 8.47% (limit 2.0%)
Router violations                0
DRC markers                      256 (M7.W.2), sampled windows
LVS                              pass
Engine throughput                1.633 vectors per cycle
===============================  ==============================

5. Not checked
==============

Flat timing across the slice boundary is not judged by sign-off; the own
flat timing check found shift hold at FF 0.2 ps short inside a slice. The
codebook SRAMs have a typical view only, so their paths and power are
estimates.
