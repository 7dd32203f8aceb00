.. ==========================================================================
.. release_4.rst  Release run: clean make signoff after the options move
.. ==========================================================================

===========
Release run
===========

1. Run
======

``make signoff`` in a clean clone of commit 965d63b with an empty build
folder, on 15 cores: both levels and both revisions from RTL to GDS, the
sign-off command at each level with ``--record``, the project's own checks,
the hand-off views and their standalone check. It took 1 hour 21 minutes
and ended with exit status 0.

The commit differs from that of run release_3 (79fc3f0) only in where the
flow scripts take the layout tool's options beyond OpenROAD's from: they
now come from the tool options file, so that no flow script names one. The
commands that run are the same, and so are the results. The sign-off
command rewrote ``runs/signoff.csv`` with the same content, and the layout
pictures came out byte for byte equal to those committed.

2. Sign-off verdicts
====================

.. code-block:: text

   SIGNOFF PASS pqs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS pqs_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pqs_engine: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS pqs_engine_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The record is not applicable in a run that writes it, and the kit has no
antenna rules.

3. Figures
==========

The sign-off command's figure lines of the four levels are given below.
They equal those of run release_3 in every digit.

.. code-block:: text

   pqs_slice       setup_slack_ns=0.047758 hold_slack_ns=0.007409 die_area_um2=13976 power_mw=50.505
                   bench_slice_lookups_per_cycle=6.5268
   pqs_slice_eco   setup_slack_ns=0.037989 hold_slack_ns=0.007485 die_area_um2=13976 power_mw=50.742
                   bench_slice_lookups_per_cycle=6.568 eco_cells_changed=261
   pqs_engine      setup_slack_ns=0.046241 hold_slack_ns=0.009203 die_area_um2=79481 power_mw=240.33
                   bench_engine_vectors_per_cycle=1.6327
   pqs_engine_eco  setup_slack_ns=0.046241 hold_slack_ns=0.009203 die_area_um2=79481 power_mw=241.28
                   bench_engine_vectors_per_cycle=1.6417

4. Own checks
=============

The project's own checks ran in the same make:

.. code-block:: text

   SCAN chain  0  length  1776  inversions  1782  checked  256  errors    0    (slice netlist, 4 chains, 0 errors)
   SCAN chain  0  length  1081  inversions  1081  checked  256  errors    0    (engine netlist)
   SCAN chain 19  length  1776  inversions  1776  checked  256  errors    0    (20 chains, 0 errors)
   RESET power_up: 578 samples, 0 with an unknown control output             (engine netlist)
   RESET core_alone: 586 samples, 0 with an unknown control output           (engine netlist)
   RESET fabric_alone: 596 samples, 0 with an unknown control output         (engine netlist)
   flat_timing: func_ss passed, func_ff passed, shift_ss passed, shift_ff passed
   pqs_engine_cells                 121998
   pqs_engine_cells_vs_plan_pct     +14.0
   check_targets: every target met
   handoff_check: func ff hold slack 9.275 ps (sta), final report 9.3 ps, within 1 ps   (pqs_engine)
   lef_compare: ... pqs_engine.lef matches ...: SIZE 343.4940 BY 231.3900, 659 pins with 975 shapes, 13 obstruction shapes

Flat timing gives +8.9 ps of hold at FF and +40.3 ps of setup at SS, as in
run release_3.

5. Release runs
===============

``signoff run --release`` ran on this build after the whole run, two levels
side by side, with an empty pending list. Every level passed, and its record
check found the figures of ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS pqs_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS pqs_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pqs_engine: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS pqs_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults

6. Continuous integration
=========================

``.ci/run`` passed on commit 965d63b in a fresh clone with an empty HOME
(5 passed, 0 failed).

7. Pictures
===========

``runs/pqs_slice.png`` and ``runs/pqs_engine.png`` are the pictures of this
run's final layouts, drawn by the flow from the final DEFs.
