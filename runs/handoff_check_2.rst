.. ==========================================================================
.. handoff_check_2.rst  Slice SS setup, hand-off timing against the flow
.. ==========================================================================

=============================================
Hand-off timing of the slice at SS
=============================================

1. Failing lines
================

The hand-off check of run release_5 (commit 3a9356a) read every level, mode
and corner within 1 ps of the flow's final report, except the slice's
functional setup at SS:

.. code-block:: text

   handoff_check: FAIL func ss setup slack 40.956 ps (sta), final report 39.6 ps, over 1 ps
   handoff_check: FAIL build/handoff/pqs_slice func
   signoff: failed: handoff-check,eco-lef-check

The second name on the last line belongs to the same make call; the
abstract comparison itself passed at both levels. Every sign-off level
passed in the same run.

2. Diagnosis
============

The flow's worst path ends at ``g_lane[7].u_lane.loop_remaining[3]``; sta
times its worst path into ``g_lane[5].u_lane.loop_shadow_request`` and the
flow's path at +42.0 ps. The hand-off netlist, SPEF and resolved
constraints were read again in both timers and the flow's path was
reported stage by stage through the same pins. The two agree within
0.05 ps up to the ``AO221x1`` ``_25892_``, whose ``A1`` and ``B1`` carry one
net, and part there:

.. code-block:: text

   stage                       sta        layout tool
   _25892_/A1 (arrival)        793.22     793.27
   _25892_/Y  (arrival)        833.92     837.28      slew 23.35 / 24.12
   loop_remaining[3]/D         996.97     1000.97

This is the difference of run record handoff_check_1 on a setup path: the
layout tool takes inputs that carry one signal to switch together, and sta
times each input alone. With that model turned off in a scratch session,
the layout tool read the hand-off files at +40.75 ps worst and +41.89 ps
on the flow's path, within 0.2 ps of sta.

3. Fix
======

Sign-off's timer, like sta, times each input alone, so the flow's repairs
and reports were aiming at a model that sign-off does not use. The flow
now turns the layout tool's model off in every session, through the tool
options file, and the check's own session of the layout tool reads the
same file. The check and its 1 ps bound are unchanged. The change moves
every stage's timing, so the whole design is built again from a clean
checkout. In the working build the slice routed at +32.4 ps of setup and
+27.7 ps of hold (flow figures, against +39.6 and +26.1 ps before) with
52 fewer cells, and the engine at +41.8 and +25.6 ps with 201 more.

4. Result
=========

In run release_6 (commit 7437830), built from a clean checkout with the
changed flow, every level, mode and corner of the check is within 1 ps of
the flow, at most 0.16 ps apart:

.. code-block:: text

   handoff_check: func ss setup slack 32.494 ps (sta), final report 32.4 ps, within 1 ps    (pqs_slice)
   handoff_check: func ff hold slack 9.981 ps (sta), final report 10.0 ps, within 1 ps      (pqs_slice)
   handoff_check: func ss setup slack 41.879 ps (sta), final report 41.8 ps, within 1 ps    (pqs_engine)
   handoff_check: func ff hold slack 10.391 ps (sta), final report 10.4 ps, within 1 ps     (pqs_engine)
   handoff_check: func ss setup slack 23.057 ps (sta), final report 22.9 ps, within 1 ps    (pqs_slice_eco)

The pending row was removed. Sign-off's own figures moved with the flow:
the slice's setup at SS reads +39.6 ps (+49.2 ps in release_5), because
the flow's setup repair now stops where sign-off would read that slack,
and its skew 17.2 ps (31.9 ps).
