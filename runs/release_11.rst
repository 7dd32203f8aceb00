.. ==========================================================================
.. release_11.rst  Repeat run and release runs of release 3.0
.. ==========================================================================

===========================================
Repeat run and release runs of release 3.0
===========================================

1. Runs
=======

The build of run release_10 was lost with the machine before its release
runs had given a verdict, so ``make signoff`` was run again in a clean
clone of commit 886c58e with an empty build folder, on 15 cores. The
commits after 9bc0ce4 change only documents and records, so the flow's
inputs are those of release_10. The make ended with exit status 0. Its
elapsed time is not given, because the machine's clock jumped by about
three hours while it ran.

The release runs followed on its build, with nothing else running: both
engine levels side by side, then both slice levels side by side.

.. code-block:: text

   signoff run signoff/NAME.toml --release --out build/signoff_release/NAME

2. Sign-off verdicts
====================

The make gave the following verdicts.

.. code-block:: text

   SIGNOFF PASS pqs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS pqs_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pqs_engine: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS pqs_engine_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The release runs gave the following verdicts and times.

.. code-block:: text

   SIGNOFF PASS pqs_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels          730 s
   SIGNOFF PASS pqs_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults      699 s
   SIGNOFF PASS pqs_engine: 31 passed; not applicable: frozen, antenna, rebuilt                1248 s
   SIGNOFF PASS pqs_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults            1237 s

Their longest checks were DRC (465 s slice, 1,211 s engine) and mutants
(512 s slice, 1,238 s engine).

3. Figures
==========

The make rewrote ``runs/signoff.csv`` with the same bytes as run
release_10, and each release run's figures line equals the make's line of
its level. Every figure of ``runs/release_10.rst``, sections 3 to 5,
therefore stands for this run as well. The main ones follow.

.. code-block:: text

   pqs_slice       power_mw=45.209 setup_slack_ns=0.04204 hold_slack_ns=0.007678 die_area_um2=13815
   pqs_slice_eco   power_mw=45.562 setup_slack_ns=0.035481 hold_slack_ns=0.007737 eco_cells_changed=239
   pqs_engine      power_mw=207.59 setup_slack_ns=0.03647 hold_slack_ns=0.008886 die_area_um2=71218
   pqs_engine_eco  power_mw=209.01 setup_slack_ns=0.03647 hold_slack_ns=0.008886

The project's own checks passed in the make with the figures of
release_10: flat timing setup +28.2 ps (SS) and hold +7.6 ps (FF), scan
shift through every chain, reset, targets, hand-off and abstracts.

4. CI
=====

``.ci/run`` ran in a fresh clone of commit becebc9, which adds only these
records to 886c58e, with an empty ``HOME``.

.. code-block:: text

   PASS  model  (1 s)
   PASS  slice_function  (119 s)
   PASS  slice_flow  (145 s)
   PASS  engine_function  (298 s)
   PASS  engine_early  (34 s)
   5 passed, 0 failed

5. Not run
==========

Nothing of the make or of the release runs was skipped. The layout
pictures were not drawn again, since the layout equals release_10's.
