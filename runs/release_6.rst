.. ==========================================================================
.. release_6.rst  Release run of release 2.0
.. ==========================================================================

===========================
Release run of release 2.0
===========================

1. Run
======

``make signoff`` in a clean clone of commit 7437830 with an empty build
folder, on 15 cores: both levels and both revisions from RTL to GDS, the
sign-off command at each level with ``--record``, the project's own checks,
the hand-off views and their standalone check. The commit differs from
that of run release_5 only in that the layout tool times gate inputs that
carry one signal one by one, as sign-off's timer does (run record
handoff_check_2), which moves every stage's repairs.

The make built every level and passed every own check, and ended with
exit status 2 for a fault of the machine. Its slice sign-off run lost one
routing tile to the kernel's out-of-memory killer while the engine release
runs of release_5 still ran beside it:

.. code-block:: text

   error rules openroad exited with -9: MARKERS 56; see .../pqs_slice/routing/tile17.log
   Out of memory: Killed process 31124 (openroad.bin) total-vm:5838136kB, anon-rss:5425708kB
   SIGNOFF FAIL pqs_slice (not signed off): 28 passed; failed: routing; ...

The engine's two runs read the slice's report for its power and for the
levels check, so they were stopped as they started. On the same build and
checkout, ``make signoff-slice`` ran the slice's command again, and gave
the first run's figures in every digit. ``make signoff-engine
eco-signoff-engine`` then ran beside the slices' two release runs, and the
out-of-memory killer struck again: it stopped the ECO slice's release run
and one routing tile of the engine's run. The engine's run was started a
third time with the sign-off command held to six cores
(``SIGNOFF_FLAGS="--record -j 6"``), and the ECO slice's release run a
second time with four. The machine notes of the layout tools advise one
whole sign-off run at a time; up to four had been run side by side. The
ECO slice's sign-off run, the own checks, the hand-off views and their
check are those of the make itself.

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

The sign-off command's figure lines, shortened to the main figures:

.. code-block:: text

   pqs_slice       setup_slack_ns=0.039604 hold_slack_ns=0.009903 die_area_um2=13966 power_mw=50.681
                   bench_slice_lookups_per_cycle=6.5268
   pqs_slice_eco   setup_slack_ns=0.032926 hold_slack_ns=0.009902 die_area_um2=13966 power_mw=50.932
                   bench_slice_lookups_per_cycle=6.568 eco_cells_changed=261
   pqs_engine      setup_slack_ns=0.039313 hold_slack_ns=0.009661 die_area_um2=71902 power_mw=241.34
                   bench_engine_vectors_per_cycle=1.6327
   pqs_engine_eco  setup_slack_ns=0.039313 hold_slack_ns=0.009661 die_area_um2=71902 power_mw=242.35
                   bench_engine_vectors_per_cycle=1.6417

The following table compares them with release_5 and with release 1.2
(release_4).

===============================  ================  ================  ================
Figure                           release_6         release_5         release_4
===============================  ================  ================  ================
Slice setup at SS / hold at FF   +39.6 / +9.9 ps   +49.2 / +8.6 ps   +47.8 / +7.4 ps
Slice ECO setup / hold           +32.9 / +9.9 ps   +25.1 / +8.6 ps   +38.0 / +7.5 ps
Slice skew at sign-off           17.2 ps           31.9 ps           33.6 ps
Engine setup at SS / hold at FF  +39.3 / +9.7 ps   +46.3 / +8.7 ps   +46.2 / +9.2 ps
Engine die area                  71,902 um2        71,902 um2        79,481 um2
Engine drop, VDD / VSS           0.92% / 1.08%     0.92% / 1.08%     1.35% / 1.08%
Engine power (workload, TT)      241.3 mW          241.2 mW          240.3 mW
Cells as placed                  122,971           122,978           121,998
Hand-off check                   passes            slice func SS     passes
                                                   over by 0.36 ps
===============================  ================  ================  ================

Sign-off's slice setup came down by 9.6 ps: the flow now reads the same
slack as sign-off, and its setup repair stopped where the layout tool read
+32.4 ps against +39.6 ps before. The slice's skew came down to 17.2 ps,
within the tree builder's 30 ps aim.

4. Own checks
=============

.. code-block:: text

   SCAN  4 slice chains of 1,776 flops and 20 engine chains, 256 bits each, 0 errors
   RESET power_up, core_alone, fabric_alone: 0 samples with an unknown control output
   flat_timing: func_ss passed, func_ff passed, shift_ss passed, shift_ff passed
   pqs_engine_cells                 122971
   pqs_engine_cells_vs_plan_pct     +14.9
   check_targets: every target met
   lef_compare: ... pqs_slice.lef matches ...: SIZE 134.3520 BY 103.9500, 330 pins with 1012 shapes, 10 obstruction shapes
   lef_compare: ... pqs_engine.lef matches ...: SIZE 326.7540 BY 220.0500, 659 pins with 962 shapes, 13 obstruction shapes
   handoff_check: func ss setup slack 32.494 ps (sta), final report 32.4 ps, within 1 ps     (pqs_slice)
   handoff_check: func ss setup slack 41.879 ps (sta), final report 41.8 ps, within 1 ps     (pqs_engine)
   handoff_check: build/handoff/... passes   (every level and revision, func and shift)

Flat timing gives +10.0 ps of hold at FF and +32.3 ps of setup at SS,
with 25.9 ps of hold into the slices and 47.3 ps out of them at FF.

5. Worst paths
==============

The first path of sign-off's own reports at each level, setup at SS and
hold at FF in each mode, is summarized below (times in ps). The ECO
revision's engine has the base engine's paths.

============  =====================================  =====================================  ======
Level, mode   Setup at SS                            Hold at FF                             Slack
============  =====================================  =====================================  ======
slice func    ``g_lane[3].shadow_count[2]`` to       ``g_lane[1].lane_codes[53]`` to        +39.6
              ``g_lane[0].loop_count[8]``            ``g_lane[0].lane_codes[13]/SI``        +9.9
slice shift   ``core_rst`` port to                   as in func                             +7,118
              ``g_lane[7].loop_count[4]``                                                   +9.9
slice ECO     ``g_lane[7].shadow_count[27]`` to      as in the base                         +32.9
              ``u_allocator.loop_bank_pointer[44]``                                         +9.9
engine func   ``code_tkeep[23]`` port to             ``ahb_haddr[9]`` port to               +39.3
              ``u_code_intake.entry[1][2]``          ``u_ahb_slave.data_addr[9]``           +9.7
engine shift  ``core_rst_n`` port to                 as in func                             +4,574
              ``query_tready`` port                                                         +9.7
============  =====================================  =====================================  ======

The slice's setup is limited by the allocation loop, 24 stages from a
lane's shadow count to another lane's count, whose launch flop sits behind
a clock gate and is clocked 36 ps after the capture flop:

.. code-block:: text

   Startpoint: g_lane[3].u_lane.shadow_count[2]$_DFFE_PP_
   Endpoint: g_lane[0].u_lane.loop_count[8]$_SDFF_PP0_
                       0.0243    0.0029    0.2064 ^ g_lane[3].u_lane.shadow_count[2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        4    2.8100    0.0364    0.0564    0.9381 v _29185_/Y (OR4x1_ASAP7_75t_L)
                       0.0178    0.0000    0.9967 ^ g_lane[0].u_lane.loop_count[8]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                       0.0204    0.0005    1.0794 ^ g_lane[0].u_lane.loop_count[8]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0270    1.0524   clock uncertainty
                                -0.0237    1.0363   library setup time
                                           0.0396   slack (MET)

Its hold is limited by a scan shift between neighbouring flops of one
chain, timed in both modes:

.. code-block:: text

   Startpoint: g_lane[1].u_lane.lane_codes[53]$_DFFE_PP_
   Endpoint: g_lane[0].u_lane.lane_codes[13]$_DFFE_PP_
                       0.0148    0.0009    0.1000 ^ g_lane[1].u_lane.lane_codes[53]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                       0.0194    0.0002    0.1329 v g_lane[0].u_lane.lane_codes[13]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                       0.0202    0.0023    0.1183 ^ g_lane[0].u_lane.lane_codes[13]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0067    0.1230   library hold time
                                           0.0099   slack (MET)

The ECO revision's slice is limited by the second loop that the ECO
closes, from a lane's shadow count through the bank arbiter and the new
pointer logic (``eco_cell_179``, an SLVT ``OR3x1``) into a bank pointer,
26 stages.

The engine's setup is limited by the code stream input: the 455 ps input
delay, then about 300 ps from the south pins through the ``code_tkeep``
decode into the intake's entry register, which sits in the south channel
about 70 um from the pins (run record area_1); ``code_tvalid`` follows at
+45.1 ps. The distance units' ``pair_sum`` to ``distance`` path, the worst
of release 1.2 and of release_5, comes next at +53.0 ps. Of the paths that
the split of the codebook made longer, the write data from the crossing's
holding registers to the south pair keep +206.5 ps against their 909 ps
maximum delay.

.. code-block:: text

   Startpoint: code_tkeep[23] (input port clocked by core_clk)
   Endpoint: u_code_intake.entry[1][2]$_DFFE_PP_
        1    0.7590    0.0130    0.0013    0.7584 v code_tkeep[23] (in)
        1    4.2831    0.0336    0.0796    1.0767 v _23175_/Y (AO32x2_ASAP7_75t_L)
                       0.0338    0.0015    1.0783 v u_code_intake.entry[1][2]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_L)
                       0.0263    0.0013    1.1626 ^ u_code_intake.entry[1][2]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_L)
                                -0.0270    1.1356   clock uncertainty
                                -0.0180    1.1176   library setup time
                                           0.0393   slack (MET)

Its hold is limited by an AHB-Lite address input into the slave's address
register, whose minimum input delay is 0 ps, padded with one delay cell.
In shift the worst setup is the path from the core reset pin to
``query_tready``, with 4.6 ns to spare.

6. Release runs
===============

``signoff run --release`` ran on this build with an empty pending list,
after the sign-off runs of section 2.

.. code-block:: text

   SIGNOFF PASS pqs_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS pqs_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pqs_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults

The release run of ``pqs_engine`` was started after the engine's sign-off
run, held to seven cores, and was in its DRC step, about a third of the
way through the die's windows, when this record was written; every check
that it had finished by then had passed. Its result is not recorded.

7. Continuous integration
=========================

``.ci/run`` passed on commit 3032e34, which records this run and carries
its code unchanged, in a fresh clone with an empty HOME (5 passed,
0 failed, 11 minutes beside the engine release runs).

8. Pictures
===========

``runs/pqs_slice.png`` and ``runs/pqs_engine.png`` are the pictures of this
run's final layouts, drawn by the flow from the final DEFs.
