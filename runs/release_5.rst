.. ==========================================================================
.. release_5.rst  First clean make signoff of the area recovery
.. ==========================================================================

=====================================
Clean make signoff of the area recovery
=====================================

1. Run
======

``make signoff`` in a clean clone of commit 3a9356a with an empty build
folder, on 15 cores: both levels and both revisions from RTL to GDS, the
sign-off command at each level with ``--record``, the project's own checks,
the hand-off views and their standalone check. It took 1 hour 52 minutes
and ended with exit status 2, because the standalone check of the slice's
hand-off constraints missed its bound (section 4). The trial sign-off
runs of run record area_1 and the release runs of section 6 ran beside it,
so the machine carried up to four sign-off runs at once.

2. Sign-off verdicts
====================

.. code-block:: text

   SIGNOFF PASS pqs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS pqs_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pqs_engine: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS pqs_engine_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

3. Figures
==========

The sign-off command's figure lines, shortened to the main figures:

.. code-block:: text

   pqs_slice       setup_slack_ns=0.049205 hold_slack_ns=0.008577 die_area_um2=13966 power_mw=50.725
                   bench_slice_lookups_per_cycle=6.5268
   pqs_slice_eco   setup_slack_ns=0.025094 hold_slack_ns=0.008563 die_area_um2=13966 power_mw=50.977
                   bench_slice_lookups_per_cycle=6.568 eco_cells_changed=260
   pqs_engine      setup_slack_ns=0.046345 hold_slack_ns=0.008731 die_area_um2=71902 power_mw=241.16
                   bench_engine_vectors_per_cycle=1.6327
   pqs_engine_eco  setup_slack_ns=0.046345 hold_slack_ns=0.008731 die_area_um2=71902 power_mw=242.17
                   bench_engine_vectors_per_cycle=1.6417

The engine's die is 71,902 um2 against the 72,500 um2 limit (79,481 um2 in
release 1.2). The drop reads 0.77% (VDD) and 0.68% (VSS) in the slice and
0.92% and 1.08% in the engine.

4. Own checks
=============

.. code-block:: text

   SCAN  4 slice chains of 1,776 flops and 20 engine chains, 256 bits each, 0 errors
   RESET power_up, core_alone, fabric_alone: 0 samples with an unknown control output
   flat_timing: func_ss passed, func_ff passed, shift_ss passed, shift_ff passed
   pqs_engine_cells                 122978
   pqs_engine_cells_vs_plan_pct     +14.9
   check_targets: every target met
   lef_compare: ... pqs_slice.lef matches ...: SIZE 134.3520 BY 103.9500, 330 pins with 1012 shapes, 10 obstruction shapes
   lef_compare: ... pqs_engine.lef matches ...: SIZE 326.7540 BY 220.0500, 659 pins with 962 shapes, 13 obstruction shapes
   handoff_check: FAIL func ss setup slack 40.956 ps (sta), final report 39.6 ps, over 1 ps
   handoff_check: FAIL build/handoff/pqs_slice func

Flat timing gives +8.6 ps of hold at FF and +39.4 ps of setup at SS. Every
other level, mode and corner of the hand-off check is within 1 ps. The
miss is the difference between the layout tool's timer and sta on a gate
with one net on two inputs; run record handoff_check_2 gives the cause and
the fix, and the pending list holds it.

5. Worst paths
==============

The first path of sign-off's own reports at each level, setup at SS and
hold at FF in each mode, is summarized below (times in ps). The ECO
revision's engine has the base engine's paths.

============  =====================================  =====================================  ======
Level, mode   Setup at SS                            Hold at FF                             Slack
============  =====================================  =====================================  ======
slice func    ``g_lane[2].shadow_count[16]`` to      ``g_lane[7].shadow_count[38]`` to      +49.2
              ``g_lane[5].loop_shadow_request``      ``g_lane[2].shadow_count[10]/SI``      +8.6
slice shift   ``core_rst`` port to                   as in func                             +7,121
              ``g_lane[2].loop_count[38]``                                                  +8.6
slice ECO     ``g_lane[7].loop_shadow_request`` to   as in the base                         +25.1
              ``u_allocator.loop_bank_pointer[0]``                                          +8.6
engine func   ``u_distance_3.pair_sum[0][0]`` to     ``ahb_hwdata[12]`` port to             +46.3
              ``u_distance_3.distance[16]``          ``u_ahb_slave.line_data[108]``         +8.7
engine shift  ``core_rst_n`` port to                 as in func                             +4,513
              ``query_tready`` port                                                         +8.7
============  =====================================  =====================================  ======

The slice's setup is limited by the allocation loop: 22 stages from the
launch pin, and a launch flop behind a clock gate that is clocked 34 ps
after the capture flop:

.. code-block:: text

   Startpoint: g_lane[2].u_lane.shadow_count[16]$_DFFE_PP_
   Endpoint: g_lane[5].u_lane.loop_shadow_request$_SDFF_PP0_
                       0.0190    0.0007    0.1992 ^ g_lane[2].u_lane.shadow_count[16]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_L)
        2    2.8365    0.0277    0.0540    0.8380 v _25197_/Y (AO331x2_ASAP7_75t_L)
                       0.0164    0.0002    0.9780 v g_lane[5].u_lane.loop_shadow_request$_SDFF_PP0_/D (SDFHx4_ASAP7_75t_L)
                       0.0132    0.0004    1.0741 ^ g_lane[5].u_lane.loop_shadow_request$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_L)
                                -0.0270    1.0471   clock uncertainty
                                -0.0267    1.0272   library setup time
                                           0.0492   slack (MET)

The slice's hold is limited by a scan shift between neighbouring flops of
one chain, which is timed in both modes:

.. code-block:: text

   Startpoint: g_lane[7].u_lane.shadow_count[38]$_DFFE_PP_
   Endpoint: g_lane[2].u_lane.shadow_count[10]$_DFFE_PP_
                       0.0103    0.0011    0.1017 ^ g_lane[7].u_lane.shadow_count[38]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_L)
                       0.0117    0.0005    0.1294 v g_lane[2].u_lane.shadow_count[10]$_DFFE_PP_/SI (SDFHx2_ASAP7_75t_L)
                       0.0126    0.0021    0.1182 ^ g_lane[2].u_lane.shadow_count[10]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_L)
                                 0.0057    0.1209   library hold time
                                           0.0086   slack (MET)

The ECO revision's slice is limited by the second loop that the ECO closes,
from a lane's shadow request through the bank arbiter and the new pointer
logic (``eco_cell_0``, an SLVT ``AO221x1``) into a bank pointer, 27 stages.
The engine's setup is limited inside distance unit 3, from ``pair_sum`` to
``distance`` (28 stages, the 18-bit adder), as in release 1.2; the split of
the codebook does not appear among its worst paths. Its hold is limited by
an AHB-Lite write data input into the slave's line register, whose minimum
input delay is 0 ps. In shift the worst setup is the path from the core
reset pin to ``query_tready``, with 4.5 ns to spare.

6. Release runs
===============

``signoff run --release`` ran on this build with an empty pending list.

.. code-block:: text

   SIGNOFF PASS pqs_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS pqs_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The engine's two release runs were stopped in their DRC step, 50 minutes
in, when the machine ran short of memory beside the next clean build; this
run had already missed the hand-off check. The 26 and 27 checks that they had
finished by then had passed.

7. Result
=========

Every sign-off level passes at 71,902 um2, and every own check passes but
the hand-off check of the slice's functional constraints at SS. The miss
stands in the pending list, so release 2.0 is not complete on this run.
The flow was changed to time as sign-off does (run record handoff_check_2),
and the whole design is to be built again from a clean checkout.

8. Pictures
===========

``runs/pqs_slice.png`` and ``runs/pqs_engine.png`` are the pictures of this
run's final layouts, drawn by the flow from the final DEFs.
