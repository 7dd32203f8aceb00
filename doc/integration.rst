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

The following table gives the outline of both levels in the release layout
(run release_10).

================  =====================  =====================
Figure            ``pqs_engine``         ``pqs_slice``
================  =====================  =====================
Die               325.242 x 218.970 um   133.596 x 103.410 um
Aspect            1.49:1                 1.29:1
Signal layers     M2 to M7               M2 to M6
Signal pins       657                    328
Supply pins       M9 straps              M6 pin sites
SRAM macros       4 x 256 x 128          8 x 128 x 64
================  =====================  =====================

The engine's abstract blocks M1 to M9 over the whole die, so the chip routes
nothing across the engine. The derivation of both outlines is given in the
Babol-PQS specification, section 10.

2. Pins
=======

The engine's signal pins are M3 and M5 pins on its south and north edges,
two tracks apart, above the pin channels of the spine's two codebook
pairs. The
abstract ``pqs_engine.lef`` of the hand-off views is the authority for every
pin's place and layer, and the interface specification gives each port's
use. The following table gives the pins by interface, with the span that
the abstract of run release_10 shows and the budget that the functional
constraints leave outside the engine.

======================  =====  =====  ==================  ======  =====================
Interface               Pins   Edge   Span (x)            Layers  Budget outside
======================  =====  =====  ==================  ======  =====================
Code stream             315    south  152.8 to 172.6 um   M3, M5  455 ps
Query stream            131    south  153.6 to 170.0 um   M3, M5  365 ps
``core_clk``            1      south  152.8 um            M3
``core_rst_n``          1      south  163.3 um            M3
Result stream           67     north  163.2 to 170.4 um   M3, M5  410 ps
Scan and test           42     north  162.6 to 172.8 um   M3, M5  300 ps on the chains
AHB-Lite                98     north  152.4 to 162.6 um   M3, M5  1,000 ps on ``fabric_clk``
``fabric_clk``          1      north  159.7 um            M5
``fabric_rst_n``        1      north  162.5 um            M5
======================  =====  =====  ==================  ======  =====================

Budgets are the input and output delays of the chip's side, counted from
the engine's mean clock arrival (section 4), with 0 ps as the hold bound.
In ``func`` the reset pins have no clock at the boundary (section 5). In
scan shift every port, the reset pins included, has 2.5 ns on the chip's
side. Chain 3 (``scan_in[3]``, ``scan_out[3]``) holds the fabric flops, so
its budgets count from ``fabric_clk`` in both modes, and those of every
other chain from ``core_clk``.

3. Power
========

3.1 Supply pins
---------------

The engine's supply pins are its M9 straps, 1.6 um wide and running over
the die's height from 1.07 um. VDD straps are centred at 6.0 um and every
8.0 um after (40 straps), VSS straps at 2.0 um and every 8.0 um after (41
straps). The slices' supply pins are 0.544 um pin sites on their M6 straps
where the engine's M7 straps land, 361 for VDD and 342 for VSS in each
slice.

3.2 Grid
--------

The engine's grid has rails on M1 and M2 and straps on M5 and M6 every
5.4 um in the spine, as the slices have. Upright M7 straps of 0.544 um run
over the whole die on the slices' lattice, every 7.098 um for each net
(a 27th of the 191.646 um between the two columns of slice centres),
starting with a VDD strap at 2.916 um, and meet the slices' pin sites and
the spine's M6 straps. Level M8 and upright
M9 straps of 1.6 um, every 8.0 um for each net, carry the current across
the die; M8 and M9 hold no signal. The Babol-PQS specification, sections
10.4 and 10.5, derives the grid.

3.3 Bumps
---------

The engine was analysed with flip-chip bumps of 16 um on a 43.2 um grid
for each net, centred on the die. The VSS grid is shifted against the VDD
grid by half a pitch in x and in y, so the nearest bumps of the two nets
stand 30.5 um apart. Each bump feeds every M9 strap of its net under its
pad. The following table gives the pad centres of run release_10 in engine
coordinates from the die's lower left corner.

======  ==============================  ==============================  =====
Net     Columns (x)                     Rows (y)                        Bumps
======  ==============================  ==============================  =====
VDD     11.421 um, then every 43.2 um   12.285 um, then every 43.2 um   40
VSS     33.021 um, then every 43.2 um   33.885 um, then every 43.2 um   35
======  ==============================  ==============================  =====

The chip must place its bumps on this pattern, or give the engine a
redistribution that feeds every listed pad with no more resistance. For the
static drop analysis each bump is modelled as five feed points 3.2 um
apart along each M9 strap of its net under the pad.

3.4 Drop budget
---------------

The static drop limit of 3% per rail is split as 1.0% inside each slice and
2.0% in the engine's grid. The slice figure is taken with the slice fed at
its pin sites, and the engine figure with the engine fed at the bumps
above, each slice counted at its own measured power. The SRAMs are counted
at 2.0 mW for each 128 x 64 macro and 4.5 mW for each 256 x 128 macro. The
following table gives the figures of the release run (release_10).

=============  ======  ================
Level          Share   Measured
=============  ======  ================
Slice, VDD     1.0%    0.69% (4.8 mV)
Slice, VSS     1.0%    0.66% (4.7 mV)
Engine, VDD    2.0%    1.00% (7.0 mV)
Engine, VSS    2.0%    1.09% (7.6 mV)
=============  ======  ================

The engine's worst points of both rails lie in the strip between the
south codebook pair and the south edge, at x = 153.3 um. The drops of the
two levels add to at most 1.75% on either rail (VSS).

3.5 Power
---------

Sign-off's power on the scan workload at 909 ps, at the typical corner,
is given in the following table for run release_10. The SRAMs count with
their fixed 2.0 and 4.5 mW and their views' pin power, so the figures are
estimates (section 7).

==================  ==============  ==============  ==================
Level               Base            ECO             Energy per vector
==================  ==============  ==============  ==================
Slice               45.21 mW        45.56 mW        100.7 pJ
Engine              207.59 mW       209.01 mW       115.6 pJ
==================  ==============  ==============  ==================

Every SRAM is clocked only in cycles in which it reads or writes. A
codebook access from the fabric during a scan clocks the codebook SRAMs
for that access alone.

4. Clocks
=========

``core_clk`` enters on the south edge and drives a strong buffer at the
pin. From there one buffer among the slices' clock pins feeds all four
slices, and buffers at the root of the engine's own tree delay it by the
slices' insertion delay, so that the registers on both sides of every slice
port are clocked together. ``fabric_clk`` enters on the north edge, and its
tree is delayed to the latency of the core tree with 11 buffers at its
root. Release 2.0 needed that delay because its chains changed clock and
both shift clocks had to arrive in phase. No chain changes clock since
release 2.1, and the delay is kept so that the fabric port timing and the
AHB-Lite side of the timing views stay as they were. Every SRAM, in the
slices and in the spine, is clocked through a clock gate of its own that
opens only for a read or a write (Babol-PQS specification, section 7.5).
Each codebook gate has a leaf buffer of its own at its clock pin, driven two
tree levels above the leaf of its nearest core register. In ``shift`` the
gates are held open by ``scan_en``, so every SRAM clock runs, as before.

The port budgets of section 2 count from the mean clock arrival at the
engine's registers. The chip's tree must therefore clock the registers at
the far end of each port at that insertion delay. The Liberty views give the
tree delay of each clock pin as ``min_clock_tree_path`` and
``max_clock_tree_path``, and they are the authority for the chip's tree
builder. The following table gives the sign-off figures of run release_10.

==============  =====  =========================  ==========================
Clock           Edge   Insertion, SS / TT / FF    Port register skew at SS
==============  =====  =========================  ==========================
``core_clk``    south  296 / 223 / 182 ps         8.6 ps (at most 45.5 ps)
``fabric_clk``  north  300 / 224 / 181 ps         2.4 ps (at most 100 ps)
==============  =====  =========================  ==========================

Over both clocks and modes the skew is 21.3 ps and the clock slew at the
registers 26.4 ps. The two clocks are asynchronous in ``func``. In
``shift`` both run at 100 MHz and may reach the engine's pins up to 2 ns
apart, in either order. Every chain holds flops of one clock (section 6),
and the shift constraints add the 2 ns to the uncertainty of every path
between the clocks. In release 2.1 no path that sign-off times in
``shift`` joins the two clocks, so a chain step or a port that changed
clock would fail sign-off. The chains of release 2.0 changed clock 12
times, and there ``fabric_clk`` could lag ``core_clk`` by at most 11 ps.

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
line that was open is reported lost by an ERROR (interface specification,
section 3.2), and software must write it again.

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
on each side of every port. The two shift clocks may reach the pins up to
2 ns apart in either order. Each chain holds the flops of one clock, and its
ports are timed against that clock. The following table gives the chains.

=========================  =================  ==============  ====================
Chains                     Ports              Clock           Flops
=========================  =================  ==============  ====================
Engine, chains 0 to 2      bits 2:0           ``core_clk``    1,316 each
Engine, chain 3            bit 3              ``fabric_clk``  379
Slice i, chain j           bit 4 + 4i + j     ``core_clk``    1,776 each
=========================  =================  ==============  ====================

The lengths are those of the scan shift check of run release_10, which
shifts every chain of the routed netlists three times: with the clocks in
phase, with ``fabric_clk`` 2 ns late and with it 2 ns early. The chains
hold no lockup latch, because none of them changes clock. They are ordered
by clock leaf after the tree, so the order of flops along a chain is that
of the delivered netlist. Chain 3 belongs to the fabric test domain, and
the chip drives and strobes its ports against ``fabric_clk``.

The test program must keep two further rules, which no timing of the
engine covers because ``scan_en`` is constant in both modes:

- ``scan_en`` changes between 4 and 6 ns after a rising edge of
  ``core_clk`` at the engine's pins. Its trees reach the flops 0.02 to
  0.99 ns after the pin at SS, through the slices' own trees included, so
  the change stays at least 1 ns clear of every edge of either clock at up
  to 2 ns of skew.
- A capture pulses ``core_clk`` and ``fabric_clk`` in separate cycles, or
  masks the flops whose D input comes from the other domain (the
  crossing's holding registers, read data and synchronizers). With both
  pulsed together at an unknown skew, the captured value at the crossing
  depends on the skew.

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
RTL                             frozen at commit db78d6d, with  the base with the patch in
                                the SRAM clock gates of         ``eco/``, applied to a copy
                                release 3.0
Hand-off folder                 ``build/handoff/pqs_engine``,   ``build/handoff/pqs_engine_eco``,
                                ``build/handoff/pqs_slice``     ``build/handoff/pqs_slice_eco``
Slice layout                    the base flow                   the base with 239 cells added,
                                                                64 removed, none moved, and 853
                                                                swapped in place to SLVT
Slice setup / hold at sign-off  +42.0 / +7.7 ps                 +35.5 / +7.7 ps
Slice power (workload)          45.21 mW                        45.56 mW
Slice lookups per cycle         6.527                           6.568
Slice sign-off                  PASS                            PASS
Engine sign-off                 PASS                            PASS
Scan shift, 24 chains           0 errors                        0 errors
Reset from an unknown state     no unknown control output       no unknown control output
Flat setup (SS) / hold (FF)     +28.2 / +7.6 ps                 +25.1 / +7.7 ps
Targets check                   every target met                every target met
Hand-off check                  within 0.11 ps                  within 0.11 ps
==============================  ==============================  ==================================

Every figure and verdict of the table comes from run release_12 (commit
8e658ca), one ``make signoff`` that ran all of these for both revisions.
Its layouts and sign-off figures equal those of run release_10.

Results of both revisions hold the same distances. The order of the IDs
among equal distances can differ, as the interface specification allows.

Both revisions are built by ``make signoff``; ``make handoff`` then writes
a hand-off folder for each. The ECO engine is the base engine's layout
streamed with the ECO slice's GDS: its netlist, parasitics, pins and
abstract are the base's, and ``make eco-lef-check`` finds outline, pins and
obstructions of both revisions' abstracts equal at both levels. Its timing
views are written again with the ECO slice's views. The chip places either
revision unchanged and selects it by the folder that it takes.

9. Hand-off views
=================

``make handoff`` writes the views of both levels in both revisions under
``build/handoff`` (``pqs_slice``, ``pqs_engine``, ``pqs_slice_eco``,
``pqs_engine_eco``), one folder for each with a ``MANIFEST`` of checksums.
The following table lists the files of one folder.

==============================  ================================================
File                            Contents
==============================  ================================================
``LEVEL.gds``                   merged layout, the kit's cells and the slices
                                included, the SRAMs as empty cells
``LEVEL.lef``                   abstract, every used layer blocked over the die
``LEVEL.v``                     final netlist
``LEVEL.spef``                  parasitics extracted from the final layout
``liberty/LEVEL_ss.lib``        timing view at SS (0.63 V, 100 C)
``liberty/LEVEL_tt.lib``        timing view at TT
``liberty/LEVEL_ff.lib``        timing view at FF
``sdc/MODE_CORNER.sdc``         resolved constraints of ``func`` and ``shift``
                                at SS, TT and FF
==============================  ================================================

Each timing view is written in a session that has only its own corner
loaded, from the functional constraints without their port drivers, so that
the chip's own drivers are counted once and every view has its own
clock-to-output delays. The views are written from the final, filled
layout with extracted parasitics.

The constraints stand alone: every value is in place, with no sourced file
and no procedure, and each port's delay is given against the register
clock pin whose arrival is the mean of that corner. ``make handoff-check``
reads each file on the hand-off netlist and SPEF in a folder of its own,
with only the kit's views. In ``func`` the slacks of sta there equal the
flow's final report within 1 ps at every level of both revisions
(release_10, at most 0.11 ps apart). The layout tool's timer took gate
inputs that carry one signal to switch together, and sta times each input
alone, so where such a gate lay on a worst path the two differed by more:
1.4 ps at the engine's FF hold in release_2 and 1.36 ps at the slice's SS
setup in release_5 (run records handoff_check_1 and handoff_check_2). The
flow now times such inputs one by one, as sign-off does. In ``shift`` sta holds the clock gates' test
enable at 1 and then passes no clock through them, so the shift slacks are
compared in a session of the layout tool in the same folder instead. sta
reads the shift files with no warning.

10. Open items
==============

Every level of both revisions passes sign-off in release_12, and the
project's own checks pass on both revisions. The following items are open.

- The ECO slice draws 45.56 mW against the goal of 45.6 mW. A change of
  the workload or of the ECO that adds 0.04 mW misses it.
- The SRAM figures, power included, rest on typical-only views (section
  7).
