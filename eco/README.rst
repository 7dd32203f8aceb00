.. ==========================================================================
.. README.rst  Bank pointer ECO of the scan slice
.. ==========================================================================

================
Bank pointer ECO
================

1. Change
=========

In the ECO revision each bank arbiter's priority pointer moves to one past
the lane that the bank granted, and holds when the bank granted none. The
lane pointers keep the base rule, and every pointer keeps its reset value.
The change is confined to ``pqs_bank_pointer_next``, whose output becomes

.. code-block:: text

   pointer_next = |grant ? {grant[LANES-2:0], grant[LANES-1]} : pointer

The rule is given in the specification (section 8). The frozen RTL stays as
it is. ``pqs_bank_pointer_next.patch`` is applied by make to a copy of
``rtl/`` under ``build/eco/rtl``, which is the RTL of the ECO revision.

The reference model gives the following throughput on uniformly random
codes over six seeds of 4,000 cycles (``python3 model/pqs_model.py
throughput --rule both``).

=========  ===============  ==========================
Rule       Lanes loaded     Lanes fed by the link
=========  ===============  ==========================
Base       6.552            6.517
ECO        6.592            6.563
=========  ===============  ==========================

2. Method
=========

The ECO is a script on the routed base slice and runs again on whatever base
is there. Every object is found by query or by register name.

1. The patched RTL is synthesized with the base revision's recipe into
   ``build/pqs_slice_eco/synth``, so that register names match.
2. ``plan.py`` simulates the base's routed netlist and the new netlist with
   the same random register states, inputs and SRAM outputs, in segments of
   different bit densities so that rare signals such as a single grant take
   both values. Walking back from the D pin of each of the 64 bank pointer
   registers, a net of the new netlist whose values equal a base net is
   taken from the base, and the gates in between are copied. A base net may
   be replaced in the layout only by a copy of itself through buffers and
   inverter pairs. The plan is written as a Tcl file of cells, nets and pin
   connections.
3. ``flow/pqs_slice/eco.tcl`` reads the routed base, adds the cells,
   reconnects the D pins and removes the gates that only the old next state
   used. New cells start at the centre of their grant and pointer
   neighbours, fill is taken out around them, and they are legalized with
   every other cell locked. Each input on a reset net takes the nearest copy
   of that net in the reset tree. The touched nets are routed again
   incrementally. Logic cells on setup paths within 25 ps at SS take the
   SLVT cell of the same footprint, which keeps their wires. The slice is
   filled again and written to ``build/pqs_slice_eco/final``.

The flow is run with the following targets (the root ``Makefile`` includes
this file).

===========================  ===================================================
Target                       Result
===========================  ===================================================
``eco-rtl``                  patched RTL copy under ``build/eco/rtl``
``eco-bench``                slice testbench in ECO mode on the patched RTL
``eco-synth``                synthesized netlist of the patched RTL
``eco-plan``                 netlist patch against a copy of the routed base
``eco-slice``                ECO database, DEF and netlist
``eco-report``               timing and size at SS and FF
``eco-gds``                  GDS and picture of the ECO slice
``eco-equivalence``          ECO netlist against the patched RTL
``eco-equivalence-fault``    base netlist against the patched RTL, must fail
``eco-abstract``             abstract and timing views of the ECO slice
``eco-engine-gds``           base engine layout with the ECO slice's GDS
``eco-signoff-slice``        sign-off run of ``signoff/pqs_slice_eco.toml``
``eco-signoff-engine``       sign-off run of ``signoff/pqs_engine_eco.toml``
``eco``                      both sign-off runs
``eco-checks``               the project's scan, reset, flat timing and targets
                             checks on the ECO revision, under
                             ``build/checks_eco``
``eco-checks-fault``         each of those checks on damaged ECO inputs, must
                             fail
===========================  ===================================================

The base is never rebuilt from here. The copy under
``build/pqs_slice_eco/base`` follows the routed base by content, so a new
base reruns the plan and the layout ECO.

3. Results
==========

The following table gives the figures of the ECO on the final base of
release 3.0, from run release_12 (commit 8e658ca, the same layouts as
release_10), with those of release 2.0 (release_6) and release 1.2
(release_3). Counts are the ECO script's own, except the release 3.0
swaps, which are sign-off's count of base cells resized in place. The
script counts 936 cells made SLVT there, 83 of the added cells among them.

====================================  ==================  ==================  ==================
Figure                                Release 3.0         Release 2.0         Release 1.2
====================================  ==================  ==================  ==================
Cells added                           239                 261                 261
Cells removed                         64                  66                  67
Cells moved                           0                   0                   0
Cells swapped to SLVT                 853                 1,489               1,074
Nets routed again                     622                 638                 640
Router violations, antenna faults     0, 0                0, 0                0, 0
Sign-off setup / hold slack           +35.5 / +7.7 ps     +32.9 / +9.9 ps     +38.0 / +7.5 ps
Power (workload scan), static drop    45.6 mW, 0.69%      50.9 mW, 0.77%      50.7 mW, 0.82%
====================================  ==================  ==================  ==================

The ECO netlist is proved equal to the patched RTL, and the base netlist
against the same RTL fails as it must. Every run of the slice testbench in
ECO mode passes on the patched RTL (6.568 lookups per cycle in the
workload run) and, in sign-off's gate-level runs, on the ECO netlist, each
comparing every lane's grant in every cycle with the updated model; the
skewed run in ECO mode fails on the base RTL.

The engine testbench has no ECO mode. It checks the result lists, not the
grants, and passes unchanged on the patched RTL (1.642 vectors per cycle in
the workload run). The engine of the ECO revision is the base engine layout
with the ECO slice's views, which have the base slice's pins and outline.
The engine of the ECO revision passes its own sign-off run
(``signoff/pqs_engine_eco.toml``), whose frozen table holds the outline,
pins, SRAM placement, clock tree and top to the base engine's.

The ECO plan, the equivalence run and sign-off compare the functional
mode only, so ``make eco-checks`` runs the project's own checks on the ECO
revision as well, and ``make signoff`` runs it after the base checks. In
run release_12 the ECO slice shifts through its 4 chains and, in the
engine, through all 20 chains at the three clock lags with no error, no
control output is unknown after reset on the patched RTL and the routed
ECO netlist, flat timing of the engine with the ECO slices passes in both
modes at SS and FF (+25.1 ps setup, +7.7 ps hold), and every target is
met (``runs/eco_checks_1.rst``, ``runs/release_12.rst``).
