.. ==========================================================================
.. slice_eco_1.rst  First bank pointer ECO on the routed slice
.. ==========================================================================

==================================
Bank pointer ECO, first sign-off
==================================

1. Run
======

The ECO of the bank pointer rule was applied to the routed base slice whose
whole sign-off run had passed (``build/pqs_slice/final``), with ``make -f Makefile -f eco/eco.mk eco-signoff-slice``. That target
patches a copy of the RTL, synthesizes it with the base recipe, writes the
netlist patch, runs ``flow/pqs_slice/eco.tcl`` on a copy of the routed base,
streams the GDS, and runs ``signoff run signoff/pqs_slice_eco.toml --out
build/signoff_full/pqs_slice_eco``. The ECO netlist was proved against the
patched RTL with ``eco-equivalence`` before sign-off.

2. Sign-off report
==================

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 344 s
   PASS  slack        36 of 36 items passed, 350 s
   PASS  equiv        6 of 6 items passed, 547 s
   PASS  gatesim      16 of 16 items passed, 567 s
   PASS  drc          3 of 3 items passed, 708 s
   PASS  clocks       10 of 10 items passed, 1325 s
   PASS  goals        2 of 2 items passed, 0 s
   ERROR power        0 of 1 items passed, 207 s
         error run: power.workload is plusargs, or one of the bench's runs: test=workload,eco, ...
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for pqs_slice_eco: run once with --record, and commit it
   SIGNOFF FAIL pqs_slice_eco (not signed off): 27 passed; failed: power, ir, record

The 27 other checks passed, among them rtl, lvs, routing, crossings,
electrical and the testbench in ECO mode. The workload run of the ECO
configuration carries ``+eco``, so sign-off names it ``test=workload,eco``.
The configuration now names that run, and ``--only power,ir`` on the same
layout then passed:

.. code-block:: text

   PASS  power        3 of 3 items passed, 435 s
   PASS  ir           2 of 2 items passed, 622 s
   figures: power_mw=52.728

The record check needs one run with ``--record``, whose row in
``runs/signoff.csv`` is then committed.

3. Cause and fix of the first layouts
=====================================

The first patch connected every reset input of the new gates to the one
reset net that the simulation had found first. That leaf of the reset tree
then drove 123 pins, and the pointers, the lane counts and the grant
registers missed setup at SS by up to 112.7 ps. Each reset input now takes
the nearest copy of the net in the reset tree, counting the loads already
on it.

The pointers then missed by 74.5 ps on the allocation loop itself. Their
clock arrives about 50 ps before the lanes' clock, and the new 2:1 select
hung behind a grant net of fanout 9. Logic cells on every path within 25 ps
at SS now take the SLVT cell of the same footprint after routing, which
keeps their wires.

The equivalence check had refuted the first netlist (``trace_lane[3]`` in
frame 20), and a simulation of the later one against the synthesized
patched RTL showed two pointers with a wrong next state.
The patch had taken a base net of the allocator as a copy of the reset,
because with evenly random states a grant that needs many requests was 0 in
all 512 patterns. The patch script now draws 16,384 patterns in segments of
bit densities down to 1 in 256, and offers the layout only copies of a net
through buffers and inverters. It copies 187 gates instead of 146, and the
netlist is proved equal to the patched RTL. The base netlist against the
same RTL fails the check, as it must.

4. Before and after
===================

The following table gives the layout tool's figures of the routed base and
of the later ECO layouts, at SS with 5% OCV. The first layout, before the
reset fix, missed by 112.7 ps.

==================================  ========  ==========  ==========  ========
Figure                              Base      Reset fix   SLVT swap   Final
==================================  ========  ==========  ==========  ========
Cells added / removed               -         146 / 68    146 / 68    187 / 68
Setup slack, bank pointers (ps)     +114.8    -74.5       +17.4       +32.3
Setup slack, lane state (ps)        +37.4     +11.5       +35.2       +46.8
Setup slack, grant registers (ps)   +54.0     +1.8        +31.5       +46.1
Hold slack, SS / FF (ps)            +29.2 /   +29.3 /     +29.3 /     +29.4 /
                                    +10.9     +10.3       +10.3       +10.1
SLVT cells                          1.0%      1.0%        3.1%        2.4%
Equivalence with the patched RTL    -         not run     2 wrong     proved
==================================  ========  ==========  ==========  ========

The following table gives the sign-off figures of the final ECO layout.

=====================================  ================
Figure                                 Value
=====================================  ================
Setup slack, func                      +37.0 ps
Hold slack, func                       +9.4 ps
Cells added / moved / removed          187 / 0 / 68
Cells resized (SLVT swaps)             378
Nets routed again                      634
Cell area                              5,298.3 um2
Power (workload scan)                  52.7 mW
Static drop                            0.58% (4.1 mV)
Router violations, antenna faults      0, 0
Slice lookups per cycle (workload)     6.568
=====================================  ================

5. Not checked in this run
==========================

Power and static IR drop of the ECO slice come from a separate run with
``--only power,ir``, so the whole run's report still reads FAIL. The engine
of the ECO revision was not run whole, because the base engine's whole run
takes about 45 minutes. Its layout is the base engine's, and the following
checks were run alone with ``signoff/pqs_engine_eco.toml``:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 75 s
   PASS  slack        36 of 36 items passed, 184 s
   PASS  frozen       7 of 7 items passed, 186 s
   PASS  macros       11 of 11 items passed, 236 s
   PASS  lvs          7 of 7 items passed, 655 s
   FAIL  levels       0 of 1 items passed, 0 s
         fail pqs_slice: build/signoff_full/pqs_slice_eco/report.json says FAIL

Lock, design, electrical and corners passed as well. The engine's setup and
hold slack with the ECO slice's views are +30.0 ps and +0.4 ps (hold in
shift mode at FF), and frozen finds no change in its netlist, placement,
pins or clock tree. The levels check follows the slice's whole run, which
needs the record row and a run with the corrected workload name.

6. Second whole run
===================

With the workload name corrected, ``signoff run signoff/pqs_slice_eco.toml
--record --out build/signoff_full/pqs_slice_eco`` on the same ECO layout
signed the slice of the ECO revision off, and its figures went into
``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 456 s
   PASS  equiv        6 of 6 items passed, 941 s
   PASS  gatesim      16 of 16 items passed, 997 s
   PASS  drc          3 of 3 items passed, 1077 s
   PASS  ir           2 of 2 items passed, 1315 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS pqs_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   figures: bench_slice_lookups_per_cycle=6.568 power_mw=52.728 setup_slack_ns=0.036952
            hold_slack_ns=0.009445 eco_cells_changed=187

The engine of the ECO revision has not had a whole run since. It shares the
base engine's open items (drop, M7 width, gate-level runs), so it cannot pass
before they are closed.
