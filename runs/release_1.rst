.. ==========================================================================
.. release_1.rst  First whole make signoff from a clean checkout
.. ==========================================================================

==========================================
First clean make signoff
==========================================

1. Run
======

``make signoff`` in a clean clone of commit 43855cb with an empty build
folder: both levels and both revisions from RTL to GDS, the sign-off
command at each level, the project's own checks and the hand-off views.
The layouts are those of the reworked grid and hold repair
(``runs/power_grid_2.rst``, ``runs/slice_cells_1.rst``).

2. Findings
===========

Every level passed every check but one, the record of figures:

.. code-block:: text

   FAIL  record       15 of 19 items passed, 0 s
         fail cell_area_um2: 4956.8, recorded as 5287.8 (within 106)
         fail core_area_um2: 14165, recorded as 14722 (within 294)
         fail die_area_um2: 14685, recorded as 15253 (within 305)
         fail wire_length_um: 1.8934e+05, recorded as 1.7919e+05 (within 3.58e+03)
   SIGNOFF FAIL pqs_slice (not signed off): 29 passed; failed: record

The record check compares a run with the figures that the last recorded run
committed in ``runs/signoff.csv``, which were those of slice_signoff_2 on the
larger outline. The engine's run failed the record too (die 82,834 against
85,508 um2), and its levels check with it, because the slice's report said
FAIL:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1690 s
   FAIL  levels       0 of 1 items passed, 0 s
         fail pqs_slice: build/signoff_full/pqs_slice/report.json says FAIL
   SIGNOFF FAIL pqs_engine (not signed off): 29 passed; failed: levels, record

The engine's DRC passed with no M7.W.2 marker, and its drop read 0.89% on
VDD and 0.83% on VSS. The targets check missed the cell count (133,852,
+25.1%); scan shift, the reset check and flat timing passed.

3. Fix
======

``make signoff`` now runs the sign-off command with ``--record`` (commit
3f656e8), so that a whole run writes the record that it is compared with
later, and the record is committed with the run's record. The engine's two
revisions are signed off side by side (commit 9797f41). Run release_2
repeats the whole from a clean clone.
