.. ==========================================================================
.. release_7.rst  Release run of release 2.0, run alone
.. ==========================================================================

=====================================
Release run of release 2.0, run alone
=====================================

1. Run
======

``make signoff`` in a clean clone of commit e231257 with an empty build
folder, on 15 cores, with no other job on the machine: both levels and
both revisions from RTL to GDS, the sign-off command at each level with
``--record``, the project's own checks, the hand-off views and their
standalone check. The commit carries the code of commit 7437830 (run
release_6) unchanged; the commits between them change only documents.

The make ended with exit status 0 after 73 minutes. Its busiest minute
used 32.5 GB of the machine's 47 GB, while the two slices' sign-off runs
ran beside the engine's layout. The kernel logged no out-of-memory kill
during the run. In run release_6, up to four sign-off runs had stood side
by side and parts of three had been stopped by the out-of-memory killer.

2. Sign-off verdicts
====================

Every verdict below comes from the make itself.

.. code-block:: text

   SIGNOFF PASS pqs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS pqs_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pqs_engine: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS pqs_engine_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The record is not applicable in a run that writes it, and the kit has no
antenna rules.

3. Figures
==========

The run wrote ``runs/signoff.csv`` equal in every digit to that of run
release_6, so the figures, the worst paths and the pictures of run record
release_6 (sections 3 and 5) are those of this run. The final DEFs and
netlists of the slice, the ECO slice and the engine are byte for byte
those of release_6. The GDS files of every level have the same
sizes, and every byte that differs lies in a library or cell header
record, which holds only the dates of writing. The main figures:

.. code-block:: text

   pqs_slice       setup_slack_ns=0.039604 hold_slack_ns=0.009903 die_area_um2=13966 power_mw=50.681
                   bench_slice_lookups_per_cycle=6.5268
   pqs_slice_eco   setup_slack_ns=0.032926 hold_slack_ns=0.009902 die_area_um2=13966 power_mw=50.932
                   bench_slice_lookups_per_cycle=6.568 eco_cells_changed=261
   pqs_engine      setup_slack_ns=0.039313 hold_slack_ns=0.009661 die_area_um2=71902 power_mw=241.34
                   bench_engine_vectors_per_cycle=1.6327
   pqs_engine_eco  setup_slack_ns=0.039313 hold_slack_ns=0.009661 die_area_um2=71902 power_mw=242.35
                   bench_engine_vectors_per_cycle=1.6417

4. Own checks
=============

Every own check passed in the make, with the figures of release_6.

.. code-block:: text

   SCAN  slice: 4 chains of 1,776 flops; engine: 20 chains; 256 bits checked in each, 0 errors
   RESET slice power_up 406, core_alone 412 samples; engine power_up 578, core_alone 586,
         fabric_alone 596 samples; RTL and netlist; 0 with an unknown control output
   flat_timing: func_ss passed, func_ff passed, shift_ss passed, shift_ff passed
   pqs_engine_cells                 122971
   pqs_engine_cells_vs_plan_pct     +14.9
   check_targets: every target met
   lef_compare: ... pqs_slice.lef matches ...: SIZE 134.3520 BY 103.9500, 330 pins with 1012 shapes, 10 obstruction shapes
   lef_compare: ... pqs_engine.lef matches ...: SIZE 326.7540 BY 220.0500, 659 pins with 962 shapes, 13 obstruction shapes
   handoff_check: func ss setup slack 32.494 ps (sta), final report 32.4 ps, within 1 ps     (pqs_slice)
   handoff_check: func ss setup slack 41.879 ps (sta), final report 41.8 ps, within 1 ps     (pqs_engine)
   handoff_check: func ss setup slack 23.057 ps (sta), final report 22.9 ps, within 1 ps     (pqs_slice_eco)
   handoff_check: build/handoff/... passes   (every level and revision, func and shift)

Flat timing gives +10.0 ps of hold at FF and +32.3 ps of setup at SS,
with 25.9 ps of hold into the slices and 47.3 ps out of them at FF.

5. Release runs
===============

``signoff run --release`` ran on this build with an empty pending list,
the two engines side by side with seven cores each (38 minutes), then the
two slices likewise (23 minutes). Each compared its figures with the
record that the make had written, and every one passed.

.. code-block:: text

   SIGNOFF PASS pqs_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS pqs_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pqs_engine: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS pqs_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults

The release runs used at most 23.5 GB at once.

6. Continuous integration
=========================

``.ci/run`` passed on commit 09172e6, which records this run and carries
its code unchanged, in a fresh clone with an empty HOME (5 passed,
0 failed, 7 minutes, with no other job on the machine).
