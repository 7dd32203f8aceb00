.. ==========================================================================
.. release_8.rst  Release run of release 2.1
.. ==========================================================================

==========================
Release run of release 2.1
==========================

1. Run
======

``make signoff`` in a clean clone of commit 0866894 with an empty build
folder, on 15 cores, with no other job on the machine: both levels and
both revisions from RTL to GDS, the sign-off command at each level with
``--record``, the project's own checks, the hand-off views and their
standalone check. Release 2.1 changes the engine's chains to one clock
each and its shift constraints to 2 ns between the two clocks
(``runs/scan_skew_1.rst``), adds the engine testbench's run
``allocation`` (``runs/mutants_1.rst``) and the placement pictures. The
slice's RTL, flow and layout are those of release 2.0.

The make ended with exit status 0 after 76 minutes, and used at most
32,022 MB of the machine's memory (``free``, every 30 s).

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

The slice's figures, DEF and pictures equal those of release_7 in every
digit. The engine's layout changed with its chains. The main figures, from
``runs/signoff.csv``:

.. code-block:: text

   pqs_slice       setup_slack_ns=0.039604 hold_slack_ns=0.009903 die_area_um2=13966 power_mw=50.681
                   bench_slice_lookups_per_cycle=6.5268
   pqs_slice_eco   setup_slack_ns=0.032926 hold_slack_ns=0.009902 die_area_um2=13966 power_mw=50.932
                   bench_slice_lookups_per_cycle=6.568 eco_cells_changed=261
   pqs_engine      setup_slack_ns=0.038447 hold_slack_ns=0.00613 die_area_um2=71902 power_mw=241.011
                   bench_engine_vectors_per_cycle=1.6327 exceptions=18 excepted_endpoints=2404
   pqs_engine_eco  setup_slack_ns=0.038458 hold_slack_ns=0.00613 die_area_um2=71902 power_mw=242.021
                   bench_engine_vectors_per_cycle=1.6417

The following table compares the engine with release 2.0.

=================================  ====================  ====================
Engine                             release_7 (2.0)       release_8 (2.1)
=================================  ====================  ====================
Chains changing clock              12 steps              none
Shift clock skew allowed           11 ps lag             2 ns either way
Setup at SS, ``func``              +39.3 ps              +38.4 ps
Hold at FF                         +9.7 ps               +6.1 ps
Top's own cells (targets check)    20,295                19,223
Top's hold cells                   1,965                 917
Cells as placed, whole engine      122,971 (+14.9%)      121,899 (+13.9%)
Power (workload)                   241.3 mW              241.0 mW
Drop VDD / VSS                     0.92% / 1.08%         0.95% / 1.08%
Clock skew, both clocks            24.4 ps               18.5 ps
Timing exceptions (endpoints)      12 (1,230)            18 (2,404)
=================================  ====================  ====================

The top lost 1,048 hold cells. The flow repairs hold in ``shift`` on the
paths that have a hold check there alone, and the crossing's paths that
end at a D pin, with the codebook's write data, now have none. The two
shift repairs inserted 337 buffers at the clock stage and 997 at the route
stage in release 2.0, and 3 and 376 in release 2.1. The six exceptions of
the crossing in ``shift`` are the added exceptions and endpoints.

4. Worst paths
==============

The engine's worst setup path at SS leaves a slice and ends at the
distributor, as the code stream's input did in release 2.0 (the two lie
within 0.1 ps):

.. code-block:: text

   0.0384  Startpoint: u_slice_2 (rising edge-triggered flip-flop clocked by core_clk)
           Endpoint: u_distributor.vec_codes[14]$_DFFE_PP_
   0.0385  Startpoint: code_tvalid (input port clocked by core_clk)
           Endpoint: u_code_intake.entry[0][45]$_DFFE_PP_

Its worst hold path at FF, in both modes, runs from the code stream's
input, whose minimum input delay is 0, to the intake register:

.. code-block:: text

   Startpoint: code_tdata[142] (input port clocked by core_clk)
   Endpoint: u_code_intake.entry[1][169]$_DFFE_PP_
                              0.0000    0.1644 v input external delay
                                        0.2068   data arrival time
                              0.0080    0.1946   clock uncertainty
                                        0.2006   data required time
                                        0.0061   slack (MET)

The slice's worst paths are those of release_6 (``runs/release_6.rst``,
section 5).

5. Project checks
=================

All of them ran in the make and passed:

- scan shift through all 24 chains with 0 errors, the engine's 20 chains
  three times (``fabric_clk`` in phase, 2 ns late and 2 ns early): chains
  0 to 2 of 1,316 flops, chain 3 of 379 ``fabric_clk`` flops, the slices'
  chains of 1,776;
- four-state reset at both levels, on RTL and netlist, with no unknown
  control output;
- flat timing of both modes at SS and FF: setup +32.3 ps (SS, ``func``),
  hold +9.4 ps (FF), shift setup +4,492 ps;
- targets: 121,899 cells (+13.9%, 1,151 within the 15% window), 36
  macros, SLVT 1.2% in the slice and 1.0% in the whole engine, every
  target met;
- hand-off check: every level of both revisions, both modes, at most
  0.16 ps between sta or the layout tool and the flow's report; abstracts
  of both revisions identical at both levels.

6. Release runs
===============

``signoff run --release`` on the release_8 build passed at all four
levels, every record check matching ``runs/signoff.csv``. The engines ran
side by side at 7 cores each (43 minutes), then the slices (22 minutes):

.. code-block:: text

   SIGNOFF PASS pqs_engine: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS pqs_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS pqs_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS pqs_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI (``.ci/run``) passed on commit 90041c6 in a fresh clone with an empty
HOME, beside the engines' release runs: 5 passed, 0 failed, 898 s. The
commits after 0866894 change comments, documents and records only.

7. Not run
==========

Nothing of the make was skipped. The slice was rebuilt by the make and
came out identical to release_7's, so its sign-off figures repeat.
