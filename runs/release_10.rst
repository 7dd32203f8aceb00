.. ==========================================================================
.. release_10.rst  Release run of release 3.0
.. ==========================================================================

==========================
Release run of release 3.0
==========================

1. Runs
=======

``make signoff`` in a clean clone of commit 9bc0ce4 with an empty build
folder, on 15 cores: both levels and both revisions from RTL to GDS, the
sign-off command at each level with ``--record``, the project's own
checks, the hand-off views and their standalone check. Release 3.0 clocks
every SRAM through a gate on its chip enable, puts every slice register of
one enable behind one clock gate, and clocks the shadows one buffer late
(``runs/power_2.rst``).

Run release_9, the same make on commit 58b4329, was stopped after its
slice sign-offs. Sign-off's frozen check of the ECO slice failed on its
clock tree: the ECO script's threshold swaps had given the eight buffers
behind the shadows' gates SLVT cells.

.. code-block:: text

   FAIL  frozen       4 of 5 items passed, 320 s
         fail clock_tree: 8 changes: clockgate$_72_late5854 (was BUFx4_ASAP7_75t_L on clockgate$_72.GCLK at 70.686 56.7 R0, is BUFx4_ASAP7_75t_SL ...

The script now leaves them as it leaves the rest of the tree (commit
9bc0ce4), and run release_10 was started from a new clone. For its first
15 minutes the engine sign-offs of release_9 ran beside it, until they
were stopped to keep memory free. The make ended with exit status 0 after
2 hours 0 minutes, slower than the 76 minutes of release_8 because the
release runs of section 6 started beside its last hour. The machine used
at most 47.6 GB (``free``, every 30 s) with those runs beside the make,
and the out-of-memory killer stopped the routing check of the first slice
release runs, which were started again; no process of the make was
stopped.

2. Sign-off verdicts
====================

Every verdict below comes from the make itself.

.. code-block:: text

   SIGNOFF PASS pqs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS pqs_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pqs_engine: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS pqs_engine_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

3. Figures
==========

The main figures, from ``runs/signoff.csv``:

.. code-block:: text

   pqs_slice       setup_slack_ns=0.042 hold_slack_ns=0.0077 die_area_um2=13815 power_mw=45.209
                   workload_energy_nj=412.59 bench_slice_lookups_per_cycle=6.5268
   pqs_slice_eco   setup_slack_ns=0.0355 hold_slack_ns=0.0077 die_area_um2=13815 power_mw=45.562
                   workload_energy_nj=413.20 bench_slice_lookups_per_cycle=6.568 eco_cells_changed=239
   pqs_engine      setup_slack_ns=0.0365 hold_slack_ns=0.0089 die_area_um2=71218 power_mw=207.595
                   workload_energy_nj=1893.64 bench_engine_vectors_per_cycle=1.6327
   pqs_engine_eco  setup_slack_ns=0.0365 hold_slack_ns=0.0089 power_mw=209.012
                   workload_energy_nj=1896.11 bench_engine_vectors_per_cycle=1.6417

The following table compares the release with release 2.1.

=================================  ====================  ====================
Figure                             release_8 (2.1)       release_10 (3.0)
=================================  ====================  ====================
Slice power (workload)             50.68 mW              45.21 mW
ECO slice power                    50.93 mW              45.56 mW
Engine power                       241.01 mW             207.59 mW
ECO engine power                   242.02 mW             209.01 mW
Energy per vector, slice           112.9 pJ              100.7 pJ
Energy per vector, engine          134.2 pJ              115.6 pJ
Slice setup SS / hold FF           +39.6 / +9.9 ps       +42.0 / +7.7 ps
Engine setup SS / hold FF          +38.4 / +6.1 ps       +36.5 / +8.9 ps
Slice clock skew                   17.2 ps               35.9 ps
Engine die                         326.754 x 220.050     325.242 x 218.970
Slice die                          134.352 x 103.950     133.596 x 103.410
Cells as placed, whole engine      121,899 (+13.9%)      121,179 (+13.3%)
Drop VDD / VSS, slice              0.77% / 0.68%         0.69% / 0.66%
Drop VDD / VSS, engine             0.95% / 1.08%         1.00% / 1.09%
ECO cells added / moved / removed  261 / 0 / 66          239 / 0 / 64
=================================  ====================  ====================

The slice's power by group and unit, and the engine's, are printed by
``scripts/power_breakdown.py`` from this run's sign-off folders in the same
form as ``runs/power_1.rst``; the slice's equal those of trial W of
``runs/power_2.rst`` in every digit, because the flow is the same.

4. Worst paths
==============

The slice's worst setup path at SS now starts at a shadow count, clocked
one buffer late behind its gate, and ends at the allocation loop's count
of another lane; its worst hold path at FF is a scan step between two
shadow counts:

.. code-block:: text

   +0.0420  setup SS  g_lane[1].u_lane.shadow_count[14]$_DFFE_PP_ -> g_lane[5].u_lane.loop_count[34]$_SDFF_PP0_
            0.1556 ^ clockgate$_73_late5855/Y (BUFx4_ASAP7_75t_L)
            0.2300 ^ g_lane[1].u_lane.shadow_count[14]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   +0.0077  hold FF   g_lane[0].u_lane.shadow_count[17]$_DFFE_PP_ -> g_lane[2].u_lane.shadow_count[29]$_DFFE_PP_

The engine's worst setup path at SS lies in a distance unit, and its worst
hold path at FF in the AHB-Lite slave's line register:

.. code-block:: text

   +0.0365  setup SS  u_distance_3.pair_sum[0][0]$_DFFE_PP_ -> u_distance_3.distance[16]$_DFFE_PP_
   +0.0089  hold FF   u_ahb_slave.line_data[76]$_DFFE_PP_ -> u_ahb_slave.hold_data[118]$_DFFE_PP_

5. Project checks
=================

All of them ran in the make and passed:

- scan shift through all 24 chains with 0 errors, the engine's 20 chains
  three times (``fabric_clk`` in phase, 2 ns late and 2 ns early): chains
  0 to 2 of 1,316 flops, chain 3 of 379 ``fabric_clk`` flops, the slices'
  chains of 1,776, with the SRAM clock gates held open by ``scan_en``;
- four-state reset at both levels, on RTL and netlist, with no unknown
  control output; the RTL runs read the kit's model of the SRAM clock
  gate;
- flat timing of both modes at SS and FF: setup +28.2 ps (SS, ``func``),
  hold +7.6 ps (FF), shift setup +4,479 ps;
- targets: 121,179 cells (+13.3%, 1,871 within the 15% window), 36
  macros, SLVT 1.1% in the slice and 0.9% in the whole engine, slice
  utilization 55.7%, every target met;
- hand-off check: every level of both revisions, both modes, at most
  0.11 ps between sta or the layout tool and the flow's report; abstracts
  of both revisions identical at both levels.

6. Release runs
===============

The release runs that started beside this run's last hour had given no
verdict when the machine was restarted, and this run's build was lost
with it. The release runs were therefore made on the build of run
release_11, a repeat of this make on commit 886c58e whose figures equal
these in every digit (``runs/release_11.rst``). All four passed there.

7. Not run
==========

Nothing of the make was skipped.
