.. ==========================================================================
.. slice_signoff_1.rst  First whole sign-off run of the slice
.. ==========================================================================

================================
Slice to GDS, first sign-off run
================================

1. Run
======

``make slice-gds slice-abstract`` with the flow of commit 6de066a and the
slice RTL of commit 572086d, then ``signoff run signoff/pqs_slice.toml --out
build/signoff_full/pqs_slice``. It is the first run of the slice through
the tree at both corners, routing, fill and the GDS merge, and the first
whole sign-off run of any level.

2. Changes that led to it
=========================

Three trial routes of the same placement decided the settings below.

- Core size. The floorplan had sized the core for 56% from the synthesized
  area, and the routed slice reached 60.9%. The core is now sized from the
  synthesized area times the growth that the routed layout shows (1.228),
  which gave 56.2% after routing and fill.
- Hold at FF. With a hold margin of 10 ps on global routes the extracted
  slice missed hold at FF by 3.7 ps, on the table write data into the banks.
  A margin of 20 ps gave +14.2 ps and 5,000 more cells, and 14 ps gave
  +3.7 ps in the layout tool's extraction.
- Grant registers. After the tree and the FF hold buffers the grants had
  41.4 ps at SS. Their paths within 70 ps now take SLVT cells right after
  the tree: 190 cells (0.6%), and the grants keep 48.4 ps after routing.
- Banks on the register tree. The banks' clock pins are taken off before
  the tree is built and hung on the leaf net of the nearest register that the
  port clocks through buffers alone. The first version took the nearest
  register of any kind and put four banks behind clock gates.
- SLVT cells need SLVT fill beside them (DPL-0050), so both flavours of
  filler are placed.

3. Sign-off report
==================

.. code-block:: text

   PASS  slack        36 of 36 items passed, 366 s
   PASS  drc          3 of 3 items passed, 1188 s
   PASS  ir           2 of 2 items passed, 1381 s
   FAIL  clocks       7 of 10 items passed, 1493 s
         fail port_skew/func/SS/core_clk: 0.048784 ns (at most 0.04545), u_crossbar.completion_valid[1]$_SDFF_PP0_/CLK at 0.2488, mean 0.2
         fail slew/func/TT: 149.28 ps (at most 60), u_crossbar.completion_valid[1]$_SDFF_PP0_/CLK; 54 of 7104 pins over
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for pqs_slice: run once with --record, and commit it
   SIGNOFF FAIL pqs_slice (not signed off): 28 passed; failed: clocks, record

The 54 slow clock pins are the registers of two leaf nets that also carried
a bank's clock pin over a wire of up to 57 um. The banks now get a leaf
buffer of their own, of the same cell as the register's leaf buffer and
driven from its input, placed at the bank's clock pin. The record check
needs a first run with ``--record``.

4. Figures
==========

The following table gives the sign-off figures of this run.

===============================  ================
Figure                           Value
===============================  ================
Setup slack, func, SS / TT / FF  +43.1 / +167.3 / +215.3 ps
Hold slack, func, SS / TT / FF   +23.4 / +15.0 / +5.1 ps
Setup slack, shift, SS           +7,110 ps
Utilization (cells and banks)    56.18%
Cells placed (fill excluded)     32,771
SLVT cells                       190 (0.6%)
Power (workload scan)            52.5 mW
Static drop                      0.58% (4.1 mV)
Router violations, DRC           0, 0
===============================  ================

The grant registers' slack is taken from the layout tool's extraction (48.4 ps at
SS), since sign-off does not report it apart. Paths through the banks rest
on their typical-only view and are estimates.
