.. ==========================================================================
.. slice_signoff_2.rst  Slice signed off
.. ==========================================================================

=====================
Slice signed off
=====================

1. Run
======

``make slice-gds slice-abstract`` with the flow of commit 159f9a7 and the
slice RTL of commit 34d2cd7 (whose netlist is the same as that of 572086d),
then ``signoff run signoff/pqs_slice.toml --out build/signoff_full/pqs_slice
--record``.

2. Cause and fix
================

With the banks on leaf buffers of their own (slice_signoff_1), the second
whole run failed slew on the scan enable tree, and was stopped there:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 338 s
         fail slew/func/SS: 20 pins over; worst clockgate$_749/SE 0.3631 ns (at most 0.32), u_intake.queue[0][24]$_DFFE_PP_/SE 0.3631 ns (at most 0.32)

One inverter (``INVx1``) drove 19 scan enable pins, one of them 40 um away.
The scan enable is held by case analysis in both modes, so the layout tool
computes no slew on its tree and never repairs it, not even with the
repair option for ports under case analysis, which reaches only the port's
own net. The
route stage now lifts the case analysis for one ``repair_design`` call on
global routes, with 15% of the slew limit in hand. The worst slew slack
with the scan enable free then came out at +49.6 ps.

3. Sign-off report
==================

.. code-block:: text

   PASS  slack        36 of 36 items passed, 358 s
   PASS  electrical   13 of 13 items passed, 357 s
   PASS  drc          3 of 3 items passed, 1226 s
   PASS  ir           2 of 2 items passed, 1344 s
   PASS  clocks       10 of 10 items passed, 1599 s
   PASS  faults       1 of 1 items passed, 22 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pqs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

4. Before and after
===================

The following table compares the first and the last whole run.

================================  ================  ================
Figure                            slice_signoff_1   This run
================================  ================  ================
Verdict                           FAIL              PASS
Setup slack func SS / TT / FF     +43.1 / +167.3    +43.3 / +168.8
                                  / +215.3 ps       / +222.6 ps
Hold slack func SS / TT / FF      +23.4 / +15.0     +28.6 / +16.9
                                  / +5.1 ps         / +9.7 ps
Setup slack shift SS              +7,110 ps         +7,113 ps
Clock slew at registers (TT)      149.3 ps          21.7 ps
Port skew (func SS)               48.8 ps           26.3 ps
Clock latency, skew               200, 67.7 ps      199, 50.7 ps
Utilization (cells and banks)     56.18%            56.03%
Cells placed (fill excluded)      32,771            32,530
SLVT cells                        190 (0.6%)        332 (1.0%)
Grant registers, SS (flow)        48.4 ps           54.0 ps
Power (workload scan)             52.5 mW           52.5 mW
Static drop (limit 1.0%)          0.58%             0.58% (4.1 mV)
Router violations, DRC, LVS       0, 0, pass        0, 0, pass
================================  ================  ================

The grant registers' slack comes from the layout tool's own extraction, as
sign-off reports no figure for them. Paths through the banks rest on their
typical-only view and are estimates at SS and FF.

5. Not checked
==============

The antenna check does not apply to the kit. Sign-off does not judge flat
timing across the slice boundary, which the own flat timing check covers
(its results are in engine_signoff_1).
