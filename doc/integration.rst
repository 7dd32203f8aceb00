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
Signal pins       657                    328
Supply pins       M9 straps              M6 straps
SRAM macros       4 x 256 x 128          8 x 128 x 64
================  =====================  =====================

The engine's abstract blocks M1 to M9 over the whole die, so the chip routes
nothing across the engine. The derivation of both outlines is given in the
Babol-PQS specification, section 10.

2. Pins
=======

The engine's signal pins are M3 and M5 pins on its south and north edges,
two tracks apart, within the spine and above its two pin channels. The
abstract ``pqs_engine.lef`` of the hand-off views is the authority for every
pin's place and layer, and the interface specification gives each port's
use. The following table gives the pins by interface, with the span that
the abstract shows and the budget that the functional constraints leave
outside the engine.

======================  =====  =====  ==================  ======  =====================
Interface               Pins   Edge   Span (x)            Layers  Budget outside
======================  =====  =====  ==================  ======  =====================
Code stream             315    south  179.9 to 204.0 um   M3, M5  455 ps
Query stream            131    south  157.2 to 181.0 um   M3, M5  365 ps
``core_clk``            1      south  190.2 um            M3
``core_rst_n``          1      south  160.6 um            M3
Result stream           67     north  197.1 to 203.5 um   M3, M5  410 ps
Scan and test           42     north  195.9 to 202.5 um   M3, M5  300 ps on the chains
AHB-Lite                98     north  152.7 to 160.4 um   M3, M5  1,000 ps on ``fabric_clk``
``fabric_clk``          1      north  155.3 um            M3
``fabric_rst_n``        1      north  159.9 um            M3
======================  =====  =====  ==================  ======  =====================

Budgets are the input and output delays of the chip's side, counted from
the engine's mean clock arrival (section 4), with 0 ps as the hold bound.
In ``func`` the reset pins have no clock at the boundary (section 5). In
scan shift every port, the reset pins included, has 2.5 ns on the chip's
side.

3. Power
========

3.1 Supply pins
---------------

The engine's supply pins are its M9 straps, 17 for each net, 1.6 um wide
and running from 1.07 um to 238.96 um in y. The VDD straps are centred at
4.8 um and every 21.6 um after, and each VSS strap lies 2.8 um west of a VDD
strap (1.2 um apart). The slices' supply pins are their M6 straps, which the
engine's grid feeds from above. Inside a slice, the M6 straps are fed only
from above.

3.2 Grid
--------

The engine's mesh is on M8 (level) and M9 (upright) over the whole die, with
straps of 1.6 um at a pitch of 21.6 um for each net. Stacked vias from M6 to
M9 meet each slice's M6 straps and the spine's own M6 straps. The spine has
rails on M1 and M2 and straps on M5 and M6 at 5.4 um, as the slices have.

This is the grid of the delivered views, analysed in engine_signoff_1. It is
being reworked with M7 straps of 0.544 um, within the 0.64 um limit of M7,
and with the slices' supply pins cut to short shapes at the via stack
sites, which also changes the bump pattern. The Babol-PQS specification,
section 10.5, gives the reworked grid, which no run has measured yet.

3.3 Bumps
---------

The engine is fed from flip-chip bumps placed directly over its M9 straps.
Each bump has a 16 um pad and lands on one strap of its own net. Bumps of
one net stand on a square grid of 43.2 um, which is every second strap of
that net. The VSS grid is shifted against the VDD grid by half a pitch
(21.6 um) in y, and in x by 18.8 um to the next VSS strap east. Each bump
then has bumps of the other net on its diagonals, 28.6 um away on one side
and 32.6 um away on the other.

The following table gives the bump pattern that the engine was analysed
with in engine_signoff_1, as pad centres in engine coordinates from the
die's lower left corner.

======  ============================  ============================  =====
Net     Columns (x)                   Rows (y)                      Bumps
======  ============================  ============================  =====
VDD     26.4 um, then every 43.2 um   10.0 um, then every 43.2 um   48
VSS     45.2 um, then every 43.2 um   31.6 um, then every 43.2 um   40
======  ============================  ============================  =====

For these views the chip must place its bumps on this pattern, or give the
engine an equivalent redistribution that feeds every listed point. For the
static drop analysis each bump is modelled as five feed points along its
strap, 3.2 um apart under the pad.

3.4 Drop budget
---------------

The static drop limit of 3% per rail is split as 1.0% inside each slice and
2.0% in the engine's grid. The slice figure is taken with the slice fed at
its own M6 pins, and the engine figure with the engine fed at the bumps
above, each slice counted at its own measured power (52.5 mW on the
workload, slice_signoff_2). The SRAMs are counted at 2.0 mW for each
128 x 64 macro and 4.5 mW for each 256 x 128 macro. The following table
gives the measured figures.

=============  ======  ================  ==================
Level          Share   Measured          Run
=============  ======  ================  ==================
Slice          1.0%    0.58% (4.1 mV)    slice_signoff_2
Engine, VDD    2.0%    3.13% (21.9 mV)   engine_signoff_1
Engine, VSS    2.0%    8.47% (59.3 mV)   engine_signoff_1
=============  ======  ================  ==================

The engine does not yet meet its share (section 10).

4. Clocks
=========

``core_clk`` enters on the south edge and drives a strong buffer at the
pin. From there one buffer among the slices' clock pins feeds all four
slices, and buffers at the root of the engine's own tree delay it by the
slices' insertion delay, so that the registers on both sides of every slice
port are clocked together. ``fabric_clk`` enters on the north edge, and its
tree is delayed to the latency of the core tree, because in scan shift both
clocks come in phase from the tester and are timed together. Each codebook
SRAM has a leaf buffer of its own at its clock pin, driven from the same net
as the nearest core register's leaf buffer.

The port budgets of section 2 count from the mean clock arrival at the
engine's registers. The chip's tree must therefore clock the registers at
the far end of each port at that insertion delay. The Liberty views give the
tree delay of each clock pin as ``min_clock_tree_path`` and
``max_clock_tree_path``, and they are the authority for the chip's tree
builder. The following table gives the sign-off figures of engine_signoff_1.

==============  =====  =========================  ==========================
Clock           Edge   Insertion, SS / TT / FF    Port register skew at SS
==============  =====  =========================  ==========================
``core_clk``    south  290 / 218 / 178 ps         10.2 ps (at most 45.5 ps)
``fabric_clk``  north  312 / 233 / 189 ps         2.1 ps (at most 100 ps)
==============  =====  =========================  ==========================

Over both clocks and modes the skew is 27.9 ps, the port register skew at
most 11.3 ps and the clock slew at the registers 26.1 ps. The two clocks are
asynchronous in ``func``. In ``shift`` both pins must be driven in phase from
one source at 100 MHz.

5. Resets
=========

Each clock domain has its own active-low reset pin, sampled as data by two
plain flops of its own domain, so that assertion and release are both
synchronous. The internal reset asserts at the second rising edge after the
pin falls and releases at the second rising edge after it rises. The
following table gives the rules for each pin.

===============================  ==========================  ==========================
Rule                             ``core_rst_n``              ``fabric_rst_n``
===============================  ==========================  ==========================
Clock                            ``core_clk``                ``fabric_clk``
Shortest pulse, clock running    4 cycles (3.64 ns)          4 cycles (8 ns)
Pin to first flop                at most 909 ps              at most 2,000 ps
Ports while asserted             stream readies and          ``ahb_hreadyout`` high,
                                 ``result_tvalid`` low,      OKAY
                                 core accesses ERROR
===============================  ==========================  ==========================

At power-up both resets must be asserted together for that time, with both
clocks running. After that either domain can be reset alone.

A core reset alone returns the sequencer to IDLE and abandons a result in
progress. The codebook keeps its contents, the distance table is rebuilt by
the next query, SHIFT returns to 2 and the sticky error bits clear. The
core's ready level to the crossing stays low for at least 16 core cycles and
rises only once the fabric side has seen it low. Until then AHB-Lite
accesses end with ERROR (interface specification, section 3.1). A codebook
line that was open is reported lost by an ERROR on the next codebook write,
and software must write it again.

A fabric reset alone clears the slave's open codebook line, and the slave
answers OKAY with ``ahb_hreadyout`` high. A crossing request already raised
still completes, and scanning continues.

The crossing needs the ``fabric_clk`` period to be at most five
``core_clk`` periods. That holds in both modes.

5.1 Synchronizer bypass
-----------------------

In test mode (``test_mode`` = 1) each reset pin drives the internal reset
directly. The crossing check of the sign-off run accepts this only where
``test_mode`` = 0 cuts the pin off in a gate of its own, so that the pin
reaches nothing but the first synchronizer flop once case analysis has held
the test input. A plain select (``test_mode ? !rst_n_pin : !stage_2``) does
not serve. Synthesis builds it with a consensus term, such as an ``OA222``
whose third term joins the pin and the second stage, and the pin then
reaches every register of the domain.

The wrapper therefore gates the pin with ``test_mode`` on a kept net
(``test_mode & !rst_n_pin``) ahead of the select. A kit multiplexer cell
with ``test_mode`` on its select, kept from optimization, would serve as
well. In either form no gate may take the pin and the second stage together
without ``test_mode``.

6. Test
=======

The engine has full scan with clock gating. Every flop is a scan flop except
the twelve flops of the six two-flop synchronizers (both resets and the
crossing's request, acknowledge, ready level and echo). The clock gates'
test enable is ``scan_en``. The following table gives the test ports.

==================  =====  =====================================================
Port                Width  Use
==================  =====  =====================================================
``scan_en``         1      shift enable, test enable of every clock gate
``test_mode``       1      the reset pins bypass their synchronizers
``scan_in``         20     chain inputs
``scan_out``        20     chain outputs
==================  =====  =====================================================

In ``func`` both ``scan_en`` and ``test_mode`` must be held at 0. In
``shift`` both are 1, both clocks run at 100 MHz, and the tester has 2.5 ns
on each side of every port. The following table gives the chains.

=========================  =================  =============================  ===============================
Chains                     Ports              Flops                          Source
=========================  =================  =============================  ===============================
Engine, 4 chains           bits 3:0           1,081, 1,082, 1,082, 1,082     4,327 scan flops of the
                                                                             engine_signoff_1 layout in
                                                                             four equal parts
Slice i, chain j           bit 4 + 4i + j     1,776 each                     slice_place_2
=========================  =================  =============================  ===============================

ASAP7 scan flops have only an inverted output, so each chain inverts at
every flop. The test program takes each chain's polarity from the delivered
netlist.

7. SRAM views
=============

The kit's SRAM views (``fakeram7_128x64`` in the slices, ``fakeram_256x128``
in the spine) are typical only, and the same view is read at every corner.
The following rest on them:

- Every timing path through an SRAM at SS and FF is an estimate. The SRAM
  arcs carry derates of 10% in place of 5%, and the Liberty views of both
  levels hold these arcs.
- The hold repair of the SRAM inputs, which need about 50 ps of hold
  (engine_clock), rests on the typical view.
- The SRAMs' share of the power and static drop figures of both levels is
  an estimate.

8. Revisions
============

The block exists in two revisions. They differ only in the slices' bank
pointer rule (Babol-PQS specification, section 8), and share the outline,
the pins, the supply pins and the engine's layout. The following table
compares them.

==============================  ==============================  ==================================
Item                            Base                            ECO
==============================  ==============================  ==================================
RTL                             frozen at commit db78d6d        the base with the patch in
                                                                ``eco/``, applied to a copy
Built with                      ``make handoff``                ``make eco``
Engine GDS                      ``build/handoff/pqs_engine``    ``build/pqs_engine_eco``
Slice views                     ``build/handoff/pqs_slice``     ``build/pqs_slice_eco``
Slice layout                    slice_signoff_2                 187 cells added, 68 removed,
                                                                none moved, 378 swapped to
                                                                SLVT, 634 nets routed again
Slice setup / hold at sign-off  +43.3 / +9.7 ps                 +37.0 / +9.4 ps
Slice power (workload)          52.5 mW                         52.7 mW
Slice lookups per cycle         6.527                           6.568
Engine vectors per cycle        1.633                           1.642
Slice sign-off                  PASS (slice_signoff_2)          PASS (slice_eco_1)
Engine sign-off                 FAIL (section 10)               not run whole
==============================  ==============================  ==================================

Results of both revisions hold the same distances. The order of the IDs
among equal distances can differ, as the interface specification allows.

The ECO revision has no hand-off folder of its own. Its engine is the base
engine's layout streamed with the ECO slice's GDS, and its slice netlist and
views are those under ``build/pqs_slice_eco``. The engine's abstract, its
own netlist and its pins are the base's, and sign-off finds no change in
them. The engine's timing views are written from the base only. With the
ECO slice's views the engine's timing was checked alone (slice_eco_1,
setup +30.0 ps, hold +0.4 ps).

9. Hand-off views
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
project path (``constraints/``) and the sign-off tool's procedure for the
mean clock arrival, so they are read from the project root on a machine
that has that tool.

10. Open items
==============

The engine is not signed off. The following items are open.

- The engine's static drop exceeds its 2.0% share on both rails (section
  3.4). The drop is set by the distance from each slice to the nearest bump
  of each net. With the VSS bumps moved to the places of the VDD bumps,
  which lie within 5 um of every slice centre, the VSS drop fell to less
  than half in the layout tool's own analysis. Both nets cannot have a
  16 um pad that close to every slice centre, and straps of the largest
  width on M8 and M9 gained only a tenth.
- The engine's GDS breaks the M7 width rule (M7.W.2) in 256 places, where
  the grid's stacked vias from M6 to M9 land on M7 pads as wide as the M9
  straps. The reworked grid (section 3.2) keeps M7 within 0.64 um, and its
  drop has not been measured.
- In engine_signoff_1 every gate-level run of the engine stopped on a slice
  assertion that was active before the first reset. The synthesized logic
  is not affected.
- With both levels timed flat, shift hold at FF is 0.2 ps short inside a
  slice.
