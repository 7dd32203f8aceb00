.. ==========================================================================
.. release_12.rst  Sign-off run with the ECO revision's own checks
.. ==========================================================================

================================================
Sign-off run with the ECO revision's own checks
================================================

1. Run
======

``make signoff`` ran in a clean clone of commit 8e658ca with an empty build
folder, alone on the machine (15 cores, 8 threads a layout step). The
commit adds the ECO revision's scan, reset, flat timing and targets checks
(``runs/eco_checks_1.rst``) and changes no input of the layouts. The make
ended with exit status 0 after 35 min 42 s and used at most 6.1 GB in one
process.

Then ``signoff run --release`` ran on its build, with nothing else
running: both engine levels side by side, then both slice levels side by
side (section 5).

2. Sign-off verdicts
====================

The make gave the following verdicts.

.. code-block:: text

   SIGNOFF PASS pqs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS pqs_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pqs_engine_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS pqs_engine: 30 passed; not applicable: frozen, antenna, rebuilt, record

The make rewrote ``runs/signoff.csv`` with the same bytes as run
release_10, and the layout pictures came out equal to those of release_10
byte for byte. Every figure of ``runs/release_10.rst``, sections 3 to 5,
therefore stands for this run.

3. Own checks of both revisions
===============================

Every own check passed for both revisions in the same make. The following
table gives their figures.

=================================  ======================  ======================
Check                              Base                    ECO
=================================  ======================  ======================
Scan shift, slice                  4 chains, 0 errors      4 chains, 0 errors
Scan shift, engine (0, +2, -2 ns)  20 chains, 0 errors     20 chains, 0 errors
Reset, RTL and netlist             10 runs, 0 unknown      10 runs, 0 unknown
Flat setup, func SS                +28.2 ps                +25.1 ps
Flat hold, func FF                 +7.6 ps                 +7.7 ps
Flat setup / hold, shift SS        +4,479.2 / +21.7 ps     +4,479.2 / +21.9 ps
Flat hold, shift FF                +7.6 ps                 +7.7 ps
Cells, whole engine                121,179 (+13.3%)        121,879 (+13.9%)
SLVT share, slice / engine         1.1% / 0.9%             4.7% / 4.0%
Routed slice utilization           55.7%                   55.8%
Floorplan check                    placed databases        routed ECO slice
Hand-off check                     within 0.11 ps          within 0.11 ps
Abstracts                          \-                      equal to the base
=================================  ======================  ======================

The targets check met every target for both revisions. The lines of the
ECO runs follow.

.. code-block:: text

   flat_timing: func_ss passed
   func_SS  setup_slack_ps                   25.1
   func_FF  hold_slack_ps                    7.7
   pqs_engine_cells                 121879
   pqs_engine_slvt_share_pct        4.0
   check_targets: every target met
   check_floorplan: pqs_slice passed
   lef_compare: build/pqs_slice_eco/abstract/pqs_slice.lef matches build/pqs_slice/abstract/pqs_slice.lef: SIZE 133.5960 BY 103.4100, 330 pins with 1031 shapes, 10 obstruction shapes

The ECO slice's worst flat setup path is the pointer loop that the ECO
closes, inside slice 0, at +25.1 ps (``runs/eco_checks_1.rst``,
section 3).

4. ECO figures of sign-off
==========================

Sign-off's frozen check of the ECO slice gives the following counts
against the base.

.. code-block:: text

   cells_added=239 cells_removed=64 cells_moved=0 cells_resized=853 nets_rerouted=753

The 853 are base cells swapped in place to the SLVT cell of the same
footprint. The ECO script counts 936 cells made SLVT, because 83 of the
239 added cells are SLVT as well, and 622 nets routed by its own router
steps.

5. Release runs
===============

The release runs gave the following verdicts and times.

.. code-block:: text

   SIGNOFF PASS pqs_engine: 31 passed; not applicable: frozen, antenna, rebuilt                1069 s
   SIGNOFF PASS pqs_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults            1052 s
   SIGNOFF PASS pqs_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels          722 s
   SIGNOFF PASS pqs_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults      709 s

Every record check matched ``runs/signoff.csv``.

6. CI
=====

``.ci/run`` ran in a fresh clone of commit 8cd940c, which adds only
documents and these records to 8e658ca, with an empty ``HOME``.

.. code-block:: text

   PASS  model  (1 s)
   PASS  slice_function  (111 s)
   PASS  slice_flow  (115 s)
   PASS  engine_function  (270 s)
   PASS  engine_early  (29 s)
   5 passed, 0 failed

7. Not run
==========

Nothing of the make was skipped. The layout pictures are not committed
again, because they equal release_10's.
