.. ==========================================================================
.. handoff_check_1.rst  Engine FF hold, hand-off timing against the flow
.. ==========================================================================

===============================================
Hand-off timing of the engine at FF
===============================================

1. Failing lines
================

The hand-off check of the release_2 build (commit 9797f41) read every
level, mode and corner within 1 ps of the flow's final report, except the
engine's functional hold at FF, in both revisions:

.. code-block:: text

   handoff_check: FAIL func ff hold slack 9.07 ps (sta), flow 7.7 ps, over 1 ps

The worst path of the flow's report, from ``ahb_haddr[10]`` into
``u_ahb_slave.data_addr[10]``, differs from sta's in one cell: the
OA222x2 ``_23897_``, which sta times at 14.9 ps and the layout tool at
8.2 ps.

2. Diagnosis
============

The engine's final database, the hand-off netlist, SPEF and resolved
constraints were read again in both timers and the arc was compared input
by input. The slew into pin A2 (10.80 and 10.77 ps), the loads of the two
nets (3.213 and 0.746 fF), the arc (A2 falling to Y falling), the 0.95
early derate, the FF tables and the port's driving cell were the same on
both sides.

The net of ``input1854`` drives two inputs of that gate, A2 and C1. The
layout tool's timer takes inputs that carry one signal, also through
buffers, to switch together, which gives a faster early edge on a gate
with parallel pull-ups. sta times every input alone from the tables. With
that model turned off in a scratch session, the layout tool gives the
figures of sta:

===================================  ===========  ===========  ======
Figure (FF, hold, ps)                Layout tool  Layout tool  sta
                                     as flow      model off
===================================  ===========  ===========  ======
OA222x2 A2 to Y, early, derated      7.600        14.304       14.300
Slack of the flow's worst path       7.682        14.556       14.548
Worst hold slack of the engine       7.682        9.091        9.074
Worst setup slack (FF)               201.127      201.285      201.265
===================================  ===========  ===========  ======

A one-gate case (a BUFx2 into A2 and C1 of one OA222x2, 10 ps input slew,
1 fF load, no parasitics) shows the same split on every arc (A2 falling
7.83 ps against 14.58 ps in sta), while a gate whose two inputs come from
different ports times alike in both.

The hand-off constraints and views are therefore complete: with the same
delay model the two timers agree within 0.02 ps. The flow's figure is the
more pessimistic one for hold, and the flow's hold repair used it.

3. Result
=========

No change was made. The check keeps its 1 ps bound against the flow's own
figure and failed on this one figure, which stood in signoff/pending with
this cause until release_3. The release_2 engine held 2,897 gates with
one net on two inputs and its slice 3,116, so the difference can come back
on any run where such a gate lies on the worst hold path. Sign-off's own hold at FF
(release_2: +9.8 ps) agrees with sta.

In the release_3 layouts no such gate lies on a worst path, and every
level, mode and corner of the check is within 1 ps (the engine's FF hold:
9.275 ps in sta, 9.3 ps in the flow). The check passes there, and the
difference between the timers stays a known weakness of it.
