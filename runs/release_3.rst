.. ==========================================================================
.. release_3.rst  Release run: one clean make signoff of both revisions
.. ==========================================================================

==========================================
Release run
==========================================

1. Run
======

``make signoff`` in a clean clone of commit 79fc3f0 with an empty build
folder, on 15 cores: both levels and both revisions from RTL to GDS, the
sign-off command at each level with ``--record``, the project's own checks,
the hand-off views and their standalone check. The figures that the
sign-off command recorded are committed in ``runs/signoff.csv`` with this
record. The run took about 1 hour 40 minutes, of which the engine's DRC deck
took 45 minutes. The flow is that of the second round of cell work (run record
cells_2).

2. First run
============

The same command on commit a0e2647, the first commit of the new flow,
failed three items:

.. code-block:: text

   SIGNOFF FAIL pqs_slice (not signed off): 28 passed; failed: faults
       error turned_bank: the command fails without the fault: ... slice-check-db
   FAIL scan_en drives 48 pins from one net, with no buffer tree
       fail port_buffers: 1 ports meet logic with no buffer or pad between: query_tvalid
       fail hold/func/FF: -0.000324 ns (at least 0), code_tdata[15] to u_code_intake.entry[0][42]$_DFFE_PP_/D
   FAIL hold_slack_ps -1.6           (flat timing, func and shift at FF)

- The floorplan check, which sign-off's fault runs call, took the scan
  enable tree's leaves of 48 pins for a missing tree: its bound of 32 was
  below the flow's new fanout limit. The bound is now that limit.
- ``query_tvalid`` had lost its buffer. Timing-driven placement had
  buffered the port, so no port buffer was added, and setup repair then
  removed the placer's buffer. The engine's placement now keeps every
  buffer beside a port.
- Hold on the code inputs read -1.6 ps at FF once extracted (-0.3 ps in
  sign-off), 6.6 ps under the global-route figure: the delay cells meet the
  repair's 5 ps aim closely. The engine's route stage now keeps 10 ps.

The fixes are in commit 79fc3f0. The slice's layout does not depend on
them and is the same in both runs.

3. Sign-off verdicts
====================

.. code-block:: text

   SIGNOFF PASS pqs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS pqs_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pqs_engine: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS pqs_engine_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The record is not applicable in a run that writes it, and the kit has no
antenna rules. The levels check of the engine reads each slice's report of
this run.

4. Figures
==========

The following table gives sign-off's figures.

===================================  ==============  ==============  ==============  ==============
Figure                               pqs_slice       pqs_slice_eco   pqs_engine      pqs_engine_eco
===================================  ==============  ==============  ==============  ==============
Setup slack at SS (func)             +47.8 ps        +38.0 ps        +46.2 ps        +46.2 ps
Hold slack, worst (FF)               +7.4 ps         +7.5 ps         +9.2 ps         +9.2 ps
Die                                  127.494 x       127.494 x       343.494 x       343.494 x
                                     109.620 um      109.620 um      231.390 um      231.390 um
Cells as placed                      25,474          25,668          20,102          20,102
Utilization                          55.7%           55.8%           82.2%           82.2%
Clock skew                           33.6 ps         33.6 ps         22.3 ps         22.3 ps
Power on the workload                50.5 mW         50.7 mW         240.3 mW        241.3 mW
Static drop, worst rail              0.82%           0.82%           1.35%           1.35%
DRC markers judged                   0               0               0               0
Throughput                           6.527 /cycle    6.568 /cycle    1.633 /cycle    1.642 /cycle
===================================  ==============  ==============  ==============  ==============

The slices' drop is 0.82% on both rails, the engine's 1.35% on VDD and
1.08% on VSS, within the 1.0% and 2.0% shares. The engine's worst points
lie in the 5.6 um strip north of the codebook SRAMs. The ECO added 261
cells, moved none and removed 67, against at most 300.

5. Own checks
=============

The project's own checks ran in the same make, beside the engine's
sign-off:

.. code-block:: text

   SCAN chain  0  length  1081  inversions  1081  checked  256  errors    0
   SCAN chain 19  length  1776  inversions  1776  checked  256  errors    0    (20 chains, 0 errors)
   RESET power_up: 578 samples, 0 with an unknown control output             (engine netlist)
   flat_timing: func_ss passed, func_ff passed, shift_ss passed, shift_ff passed
   pqs_engine_cells                 121998
   pqs_engine_cells_vs_plan_pct     +14.0
   check_targets: every target met
   handoff_check: func ff hold slack 9.275 ps (sta), final report 9.3 ps, within 1 ps   (pqs_engine)
   lef_compare: ... pqs_engine.lef matches ...: SIZE 343.4940 BY 231.3900, 659 pins with 975 shapes

Flat timing gives +8.9 ps of hold at FF and +40.3 ps of setup at SS, with
32.5 ps of hold into the slices and 54.9 ps out of them at FF. Every level,
mode and corner of the hand-off check is within 1 ps of the flow.

6. Release runs
===============

``signoff run --release`` ran on the release build after the whole run,
two levels side by side, with an empty pending list. Both revisions of the
slice gave SIGNOFF PASS. The engine's two runs were stopped before a
verdict when the machine was shut down, and the release build was lost
with it. The release runs of all four levels were made on the build of run
release_4, whose figures equal these in every digit.

7. Continuous integration
=========================

``.ci/run`` passed on commit a02a7f2 in a fresh clone with an empty HOME
(5 passed, 0 failed: the reference model, the slice's and the engine's
testbenches with coverage and mutants, the slice flow through placement
with its checks and equivalence, and the early sign-off of both levels).

8. Pictures
===========

``runs/pqs_slice.png`` and ``runs/pqs_engine.png`` are the pictures of this
run's final layouts, drawn by the flow from the final DEFs.
