.. ==========================================================================
.. eco_checks_1.rst  Own checks of the ECO revision
.. ==========================================================================

==============================
Own checks of the ECO revision
==============================

1. Change
=========

Until commit 8e658ca the project's scan, reset, flat timing and targets
checks ran on the base revision only. The ECO revision's sign-off runs,
its ECO plan and its equivalence run all compare the functional mode
(``scan_en`` at 0), so the ECO slice's netlist, in which the ECO script
rewires the 64 bank pointer D pins, removes the old next-state gates,
routes the touched nets again and swaps 936 logic cells to SLVT, had
never been shifted, simulated from an unknown state, timed flat inside
the engine or read by the targets check.

``make eco-checks`` now runs the same four checks on the ECO revision,
and ``make signoff`` runs it after the base checks. The following table
lists the inputs that differ from the base runs. The engine's netlist,
database and parasitics stay the base engine's, because the ECO engine's
copies are the same files (``eco/eco.mk`` compares the DEF).

=================  ============================================================
Check              ECO inputs
=================  ============================================================
Scan shift         ``build/pqs_slice_eco/final/final.v``, alone (4 chains) and
                   in the engine (20 chains at fabric_clk lags 0, +2, -2 ns)
Four-state reset   patched RTL of both levels (``build/eco/rtl``), and the
                   routed ECO slice netlist alone and in the engine
Flat timing        ECO slice netlist, its parasitics extracted again from
                   ``build/pqs_slice_eco/final/final.odb``, func and shift at
                   SS and FF
Targets            ECO slice netlist, DEF and final figures, and the floorplan
                   check on the ECO slice's routed database
=================  ============================================================

The ECO writes no synthesized netlist of its own, so the reset check
takes the routed one. The ECO slice has no placed database either, so
the floorplan check gained a stage setting. On a routed database it
leaves fill and decoupling cells out of the utilization and the
keep-outs and holds the routed window (56% within 1 point, as the
targets check does) instead of the placed one.

2. Scan enable fanout of the routed slices
==========================================

The first run of the floorplan check on the routed ECO database failed.

.. code-block:: text

   scan_enable_fanout           59
   FAIL scan_en drives 59 pins from one net, more than the tree's fanout of 48

The base slice's routed database gives the same figure, and its placed
database gives 48. Two of the scan enable tree's nets grow after
placement: one to 59 pins (58 scan flops and one buffer) and one to 50.
The bound of 48 is the placement stage's fanout setting, not a target,
and sign-off's electrical check holds the routed fanout to Liberty's and
the constraints' limits, which it passes at both revisions. The check
therefore notes the routed fanout and fails on it only at placement. The
base layout was not changed.

3. Results
==========

The checks ran on a build of commit 8e658ca, whose layouts equal
release_10's. Every check passed. The following table compares the ECO
runs with the base runs of the same build.

===================================  ==============  ==============
Figure                               Base            ECO
===================================  ==============  ==============
Scan chains, errors                  24, 0           24, 0
Reset runs, unknown control samples  10 runs, 0      10 runs, 0
Flat setup slack, func SS            +28.2 ps        +25.1 ps
Flat hold slack, func FF             +7.6 ps         +7.7 ps
Into slices, hold FF                 +35.9 ps        +35.9 ps
Out of slices, setup SS              +46.2 ps        +46.2 ps
Slice cells, SLVT share              25,383, 1.1%    25,558, 4.7%
Engine cells, SLVT share             121,179, 0.9%   121,879, 4.0%
Routed slice utilization             55.7%           55.8%
===================================  ==============  ==============

The worst flat setup path of the ECO revision lies inside slice 0, on
the pointer loop that the ECO closes (a lane's shadow count through the
new ECO cells to ``u_allocator.loop_bank_pointer[3]``), at +25.1 ps. The
base revision's worst flat path is the top's code intake to its
distributor at +28.2 ps, which the ECO leaves as it is. The ECO slice's
own sign-off gives +35.5 ps with the slice's own clock tree alone.

4. Fault runs
=============

``make eco-checks-fault`` runs each check's fault on the ECO inputs, and
each failed as it must.

.. code-block:: text

   scan_chains: FAIL pqs_slice: 1 scan flops on no chain, first \g_bank[0].u_bank_read.data_lane[2]$_DFFE_PP_
   FATAL: tests/scan/scan_shift_tb.sv:217: chain 1 does not shift its pattern
   check-scan failed on both damaged netlists as it must
   RESET 1.820 ns: core controls {vec_ready ctl_idle res_valid res_last trace_valid[7:0]} = x10000000000
   check-reset-x failed on the damaged RTL as it must
   FAIL driver u_slice_0/clkbuf_0_core_clk/Y has loads and no parasitics
   Error: flat_timing.tcl, 21 flat_timing: no slice_spef (build/checks_eco/flat_fault/missing.spef)
   flat-timing failed on both damaged inputs as it must
   MISS pqs_slice_slvt_share             52.4         at most 25.0% SLVT
   FAIL macro u_bank_0.u_sram (R0) in the south row faces left, not right
   FAIL pin core_rst is 51.7 um from the north end
   check-targets failed on the damaged netlist and database as it must

The targets check's fault now also damages the slice database (one bank
turned, one pin moved) and runs the floorplan check on it. On the base
inputs it failed with the same findings.

5. Not run
==========

The ECO revision's scan capture is not simulated, as at the base. The
reset check of the ECO slice does not simulate a synthesized netlist,
because the ECO writes none.
