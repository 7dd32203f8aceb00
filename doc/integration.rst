.. ==========================================================================
.. integration.rst  Babol-PQS integration notes
.. ==========================================================================

===========================
Babol-PQS integration notes
===========================

1. Block
========

The engine is delivered as one hard block, ``pqs_engine``, with four
hardened ``pqs_slice`` instances inside it. The chip places the engine as a
macro from its abstract and times it from its Liberty views. Nothing inside
the engine is changed at chip level.

The following table gives the outline of both levels.

================  =====================  =====================
Figure            ``pqs_engine``         ``pqs_slice``
================  =====================  =====================
Die               356.238 x 240.030 um   133.866 x 113.940 um
Aspect            1.48:1                 1.17:1
Signal layers     M2 to M7               M2 to M6
Supply pins       M9 straps              M6 straps
SRAM macros       4 x 256 x 128          8 x 128 x 64
================  =====================  =====================

The engine's signal pins are M3, M4 and M5 pins on its south and north
edges, as the interface specification lists them. Code and query streams,
``core_clk`` and ``core_rst_n`` are on the south edge of the spine, and the
result stream, AHB-Lite, ``fabric_clk``, ``fabric_rst_n`` and the test ports
on the north edge. The chip routes over the engine on M8 and M9 only where it
keeps clear of the engine's own straps, so in practice it does not route over
the engine at all.

2. Power
========

2.1 Grid
--------

The engine's mesh is on M8 (level) and M9 (upright) over the whole die, with
straps of 1.6 um at a pitch of 21.6 um for each net, VDD and VSS side by
side 1.2 um apart. M9 straps are the supply pins. The M9 straps meet each
slice's M6 straps through stacked vias, and the spine has its own rails on
M1 and M2 and straps on M5 and M6. Inside a slice, the M6 straps are fed only
from above.

2.2 Bumps
---------

The engine is fed from flip-chip bumps placed directly over its M9 straps.
Each bump has a 16 um pad and lands on one strap of its own net. Bumps of one
net stand on a square grid of 43.2 um, which is every second strap of that
net. The VSS grid is shifted against the VDD grid by half a pitch (21.6 um)
in y, and in x by the next VSS strap, 18.8 um to the east. Each bump then has
bumps of the other net on its four diagonals, 28.6 um away.

The following table gives the bump pattern in engine coordinates (pad
centres, from the die's lower left corner).

======  ============================  ============================  =====
Net     Columns (x)                   Rows (y)                      Bumps
======  ============================  ============================  =====
VDD     26.4 um, then every 43.2 um   10.0 um, then every 43.2 um   48
VSS     45.2 um, then every 43.2 um   31.6 um, then every 43.2 um   40
======  ============================  ============================  =====

The chip must place its bumps on this pattern, or give the engine an
equivalent redistribution that feeds every listed point. For the static drop
analysis each bump is modelled as five feed points along its strap, 3.2 um
apart under the pad.

2.3 Drop budget
---------------

The static drop limit of 3% per rail is split as 1.0% inside each slice and
2.0% in the engine's mesh. The slice figure is taken with the slice fed at
its own M6 pins, and the engine figure with the engine fed at the bumps
above, the slices counted at their own measured power (52.5 mW each on the
workload). The SRAMs are counted at 2.0 mW for each 128 x 64 macro and
4.5 mW for each 256 x 128 macro. The slice meets its share with 0.58%
(4.1 mV), and the engine does not yet meet its own (section 6).

3. Clocks
=========

``core_clk`` enters on the south edge and drives a strong buffer at the
pin. From there one buffer among the slices' clock pins feeds all four
slices, and a chain of buffers delays the engine's own tree by the slices'
insertion delay, so that the registers on both sides of every slice port are
clocked together. ``fabric_clk`` enters on the north edge, and its tree is
delayed to the latency of the core tree, because in scan shift both clocks
come in phase from the tester and are timed together. The codebook SRAMs
hang on leaf nets of the core register tree.

The Liberty views give the clock tree delay of each clock pin as
``min_clock_tree_path`` and ``max_clock_tree_path``, which the chip's tree
builder balances against its own registers.

4. Hand-off views
=================

``make handoff`` writes the views of both levels under ``build/handoff``,
one folder for each level with a ``MANIFEST`` of checksums. The following
table lists the files of one level.

==========================  ==================================================
File                        Contents
==========================  ==================================================
``LEVEL.gds``               merged layout, the kit's cells and the slices
                            included, the SRAMs as empty cells
``LEVEL.lef``               abstract, every used layer blocked over the die
``LEVEL.v``                 final netlist
``LEVEL.spef``              parasitics extracted from the final layout
``liberty/LEVEL_ss.lib``    timing view at SS (0.63 V, 100 C)
``liberty/LEVEL_tt.lib``    timing view at TT
``liberty/LEVEL_ff.lib``    timing view at FF
``sdc/``                    constraints of both modes
==========================  ==================================================

Each timing view is written in a session that has only its own corner
loaded, from the functional constraints without their port drivers, so that
the chip's own drivers are counted once and every view has its own
clock-to-output delays. The views are written from the final, filled
layout with extracted parasitics.

The functional and shift constraints source the common file by its
project path (``constraints/``) and the sign-off tool's helper for the mean
clock arrival, so they are read from the project root on a machine that has
that tool.

The SRAM views of the kit are typical only. Every path through an SRAM is
therefore an estimate at SS and FF, with 10% derates in place of 5%.

5. Reset synchronizer bypass
============================

Each reset pin is sampled by a two-flop synchronizer, and in test mode the
pin drives the internal reset directly. The crossing check of the sign-off
run accepts this only where ``test_mode`` = 0 cuts the pin off in a gate of
its own, so that the pin reaches nothing but the first synchronizer flop
once case analysis has held the test input. A plain select
(``test_mode ? !rst_n_pin : !stage_2``) does not serve: synthesis builds it
with a consensus term, such as an ``OA222`` whose third term joins the pin
and the second stage, and the pin then reaches every register of the domain.

The wrapper therefore gates the pin with ``test_mode`` on a kept net
(``test_mode & !rst_n_pin``) ahead of the select. A kit multiplexer cell
with ``test_mode`` on its select, kept from optimization, would serve as
well. In either form no gate may take the pin and the second stage together
without ``test_mode``.

6. Open items
=============

The engine's static drop exceeds its 2.0% share on both rails, at the
figures of the sign-off pending list. The drop is set by the distance from
each slice to the nearest bump of each net: with the VSS bumps moved to the
places of the VDD bumps, which lie within 5 um of every slice centre, the
VSS drop fell to less than half in the layout tool's own analysis. Both
nets cannot have a 16 um pad that close to every slice centre, and straps of
the largest width on M8 and M9 gained only a tenth. A denser bump pattern
agreed with the package, or a feed of each slice from M9 at more points,
is needed.

The engine's GDS also breaks the M7 width rule (M7.W.2) where the grid's
stacked vias from M6 to M9 land on M7 pads as wide as the M9 straps. The
stacks must be rebuilt on M7 straps of at most 0.64 um before the GDS is
released.
