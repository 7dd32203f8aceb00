.. ==========================================================================
.. release_2.rst  Release run: one clean make signoff of both revisions
.. ==========================================================================

==========================================
Release run
==========================================

1. Run
======

``make signoff`` in a clean clone of commit 9797f41 with an empty build
folder, on 15 cores: both levels and both revisions from RTL to GDS, the
sign-off command at each level with ``--record``, the project's own checks,
the hand-off views and their standalone check. The figures that the
sign-off command recorded are committed in ``runs/signoff.csv`` with this
record. The layouts equal those of release_1 figure for figure, because
every stage runs at a fixed thread count.

2. Sign-off verdicts
====================

.. code-block:: text

   SIGNOFF PASS pqs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS pqs_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pqs_engine: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS pqs_engine_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The record is not applicable in a run that writes it, and the kit has no
antenna rules. The levels check of the engine reads each slice's report of
this run.

The engine's two sign-off runs were killed by the kernel for want of memory
about half an hour in, while two further runs of the sign-off command on
the slices had been started beside them by hand; those were stopped, and
``make -k -j2 signoff-engine eco-signoff-engine`` ran the engine's two
sign-off runs again on the same build with the same command. The verdicts
above are those of the second runs. The engine's DRC deck took 3,032 s of
the 50 minutes.

3. Figures
==========

The following table gives sign-off's figures.

===================================  ==============  ==============  ==============  ==============
Figure                               pqs_slice       pqs_slice_eco   pqs_engine      pqs_engine_eco
===================================  ==============  ==============  ==============  ==============
Setup slack at SS (func)             +57.8 ps        +40.0 ps        +24.0 ps        +24.0 ps
Hold slack, worst (FF)               +7.3 ps         +7.3 ps         +9.8 ps         +9.8 ps
Die                                  131.058 x       131.058 x       350.622 x       350.622 x
                                     112.050 um      112.050 um      236.250 um      236.250 um
Cells as placed                      27,848          27,968          22,460          22,460
Utilization                          55.9%           56.0%           82.7%           82.7%
Clock skew                           17.1 ps         17.3 ps         31.1 ps         31.1 ps
Power on the workload                52.4 mW         52.6 mW         248.5 mW        249.3 mW
Static drop, worst rail              0.87%           0.87%           0.89%           0.89%
DRC markers judged                   0               0               0               0
Throughput                           6.527 /cycle    6.568 /cycle    1.633 /cycle    1.642 /cycle
===================================  ==============  ==============  ==============  ==============

The slices' drop is 0.87% on VDD and 0.72% on VSS, the engine's 0.89% and
0.83%, within the 1.0% and 2.0% shares; the worst points of the engine lie
at the codebook SRAMs' supply pins. The ECO changed 187 cells, moved none
and removed 67, against at most 300.

4. Own checks
=============

The project's own checks ran in the same make, beside the engine's
sign-off:

.. code-block:: text

   SCAN chain  0  length  1081  inversions  1081  checked  256  errors    0
   SCAN chain  4  length  1776  inversions  1779  checked  256  errors    0    (20 chains, 0 errors)
   RESET power_up: 578 samples, 0 with an unknown control output             (engine netlist)
   flat_timing: func_ss passed, func_ff passed, shift_ss passed, shift_ff passed
   MISS pqs_engine_cells                 133852       about 107000 (within 15.0%), +25.1%
   handoff_check: FAIL func ff hold slack 9.074 ps (sta), final report 7.7 ps, over 1 ps
   lef_compare: ...pqs_engine_eco/abstract/pqs_engine.lef matches .../pqs_engine/abstract/pqs_engine.lef

Flat timing read hold +25.4 ps at SS and +7.5 ps at FF in both modes,
33.3 ps into the slices and 52.9 ps out of them at FF, and setup +20.1 ps
at SS. The floorplan checks of both levels passed, and so did every
target but the cell count. The hand-off check of the ECO slice failed at
first for want of the ECO slice's flow report, which the whole make did not
build; the rule was added (commit baf768b) and the check passed on the
same build. The engine's standalone FF hold differs from the flow's in one
cell of one path (``signoff/pending``).

5. Release runs
===============

``signoff run --release`` was first started on the two slices beside the
engine's sign-off runs and stopped when the machine ran out of memory
(section 2). After the whole run it was run again on the release build,
one level beside another, with the pending list of the release commit:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pqs_engine: 31 passed; not applicable: frozen, antenna, rebuilt
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pqs_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pqs_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pqs_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compares each run with the figures committed from the
release run and passes at all four levels.

6. Continuous integration
=========================

``.ci/run`` passed on commit 121bf56 in a fresh clone with an empty HOME
(5 passed, 0 failed: the reference model, the slice's and the engine's
testbenches with coverage and mutants, the slice flow through placement
with its checks and equivalence, and the early sign-off of both levels).

7. Pictures
===========

``runs/pqs_slice.png`` and ``runs/pqs_engine.png`` are the pictures of this
run's final layouts, drawn by the flow from the final DEFs.
