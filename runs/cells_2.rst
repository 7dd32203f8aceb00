.. ==========================================================================
.. cells_2.rst  Cells added after synthesis, second round
.. ==========================================================================

=========================================
Cells added after synthesis, second round
=========================================

1. Starting point
=================

The release_2 run placed 133,852 cells (four slices of 27,848 and the
engine's own 22,460) against about 107,000 within 15%, so the targets check
missed by 25.1%. The slice_cells_1 record had left these classes: a buffer
under each of 947 clock gates a slice, setup repair, the scan enable tree
and port buffers, and 1,480 buffers that the engine's slew repair put on
short nets at global route.

Each cause below was read from the stage logs and databases of the trials
named in section 3. The trials ran the committed flow with one change at a
time in build folders of their own, at four threads, to detailed route;
their figures are the layout tool's, at SS on its own extraction.

2. Causes and fixes
===================

Clock gates. Synthesis was given ``ICGx1``, the weakest gate, and split
every enable set into gates of five to seven registers: 945 of the 947
gates drove one ``BUFx12f``, which the tree builder put under each gate to
reach its slew aim of 32.6 ps at the registers. ``ICGx4`` has nearly the
same area (0.306 against 0.262 um2) and drives about 15 registers, so
synthesis made 435 gates and the tree 301 buffers instead of 1,087, with
16.4 ps of skew and 39.5 ps of slew. A looser slew aim of 55 or 60 ps on
the tree was tried too and left out: with ``ICGx1`` it saved a similar
number of buffers, but skew rose to 19.7 and 29.6 ps and hold slack at the
clock stage fell to 5.8 ps.

Fanout. The placement stage set a fanout limit of 24, which split 429 nets
of a slice with one buffer each. A limit of 48 splits 31; with none, setup
repair added more cells than the limit saved (table in section 3).

Placer's repair. Timing-driven global placement keeps the buffers and
sizes of its own repair passes. The slice's setup repair at 40 ps on the
allocation loop then removed 683 of those buffers and added 1,176 of its
own. Dropping the placer's changes in the slice saved 555 cells and gave
the grant registers 10 ps more. The engine, whose placement repair finds
no violation, came out 243 cells larger without them, so it keeps them.

Hold buffers. The platform's cell lists bar every fractional drive, the
kit's delay cells ``HB1xp67`` to ``HB4xp67`` among them. They are now
allowed for hold repair alone. In the engine, where the codebook SRAMs ask
about 50 ps of hold at their data pins and the code and query inputs have
no minimum input delay, hold cells fell from 3,023 to 1,989.

Engine slew repair. On global routes the repair reported about 2,000 nets
into or over the slices and the codebook SRAMs for which it sets its own,
tighter slew aims, and took the 15% margin off those aims too. It put
1,419 buffers on nets whose slews of 50 to 160 ps at SS lay far inside the
cells' 320 ps limit (1,035 of them more than 8 um from any block). Scratch
sessions on the release engine's clock stage database gave these counts:

==========================================  ========  ==============
Repair on global routes                     Buffers   Nets repaired
==========================================  ========  ==============
Margin 0                                    2,424     2,282
Margin 5, own aims kept                     1,885     1,789
Margin 15 (release_2)                       1,419     1,362
Margin 15, own aims kept                    606       582
Margin 30, own aims kept                    96        93
==========================================  ========  ==============

The flow now keeps the tool's own aims as they are and takes 30% off the
cells' limits, which covers the 13% by which a routed scan enable tree
once exceeded its limit. Why a larger margin repairs fewer nets was not
found; the counts are given as measured.

Slice outline. With these cells the slice routed at 4,613 um2 of cells
against 4,220 um2 estimated from synthesis, a growth of 1.09 where the
outline had been sized for 1.156. The growth is now 1.10, and the slice
core falls from 14,165 to 13,468 um2 at 56%.

Engine grid. The narrower slice sets the M7 lattice at 8.0 um, and the
first strap from the die's west edge then fell on a VDD site 7.747 um in,
with the west slices' outermost VSS sites 3.747 um in and no strap to meet
them (the power stage stopped: 600 of 620 sites landed). The grid now
begins with a VSS strap where half a pitch fits ahead of the first VDD
strap.

One idea was tried and dropped: repairing setup to 40 ps on the loop and
grant registers alone, and to 10 ps elsewhere, left the placed slice with
10 more cells, because the loop repair is where the cells go.

3. Trials
=========

The following table gives the slice trials at detailed route.

=========================================  =======  ========  ========  ========
Slice trial                                Cells    Setup     Grants    Hold FF
                                                    SS (ps)   SS (ps)   (ps)
=========================================  =======  ========  ========  ========
Release flow                               27,856   +48.8     +63.3     \-
ICGx1, tree slew aim 60 ps                 26,749   +39.7     +51.9     \-
ICGx4                                      26,534   +43.5     +53.4     \-
ICGx4, no fanout limit                     26,312   +35.6     +45.2     \-
ICGx4, fanout 48                           25,943   +37.4     +56.3     \-
and growth 1.10                            26,162   +33.7     +40.9     +5.4
and delay cells for hold                   26,048   +36.3     +45.8     +5.3
and the placer's repair dropped            25,493   +43.6     +55.3     \-
=========================================  =======  ========  ========  ========

The following table gives the engine trials at detailed route. The first
two rows use the release slice, the others the slice of the growth 1.10
trial, whose outline is final.

=========================================  =======  ========
Engine trial                               Cells    Setup
                                                    SS (ps)
=========================================  =======  ========
Release flow                               22,356   +30.7
Own aims kept, margin 15                   21,655   +29.6
ICGx4, fanout 48, delay cells, margin 15   20,473   +37.2
and margin 30                              19,837   +23.3
and the placer's repair dropped            20,080   +22.8
=========================================  =======  ========

On these trials the engine came to 4 x 25,493 + 19,837 = 121,809 cells,
13.8% over the plan.

4. Release
==========

The first release run of this flow (release_3) kept 5 ps more hold in hand
on the engine's global routes and every buffer beside an engine port (run
record release_3, section 2), which added 765 cells to the engine. The
targets check then read:

.. code-block:: text

   pqs_slice_cells                  25474
   pqs_engine_own_cells             20102
   pqs_engine_cells                 121998
   pqs_engine_cells_vs_plan_pct     +14.0
   check_targets: every target met

The following table compares the breakdown (``scripts/cell_breakdown.tcl``)
of the release layouts with that of release_2.

=====================  ===========  ===========  ===========  ===========
Kind                   Slice        Slice        Engine       Engine
                       release_2    release_3    release_2    release_3
=====================  ===========  ===========  ===========  ===========
Synthesized            23,313       22,688       15,721       15,676
Clock tree             1,095        324          486          343
Hold cells             1,493        1,072        2,978        2,158
Setup repair           1,171        797          658          973
Slew and capacitance   114          186          1,596        152
Scan enable tree       526          195          468          211
Port buffers           326          326          557          593
Removed by repair      -190         -114         -4           -4
Placed cells           27,848       25,474       22,460       20,102
=====================  ===========  ===========  ===========  ===========

5. What remains
===============

A slice keeps 326 port buffers, which sign-off requires at every port,
1,072 hold cells (737 into registers, mostly the lanes' copies from their
shadow registers and the vector link's inputs) and 797 setup repairs on
the allocation loop. Its skew at sign-off is 33.6 ps against 17.1 ps in
release_2, over the tree builder's 30 ps aim. The engine keeps 593 port
buffers and 2,158 hold cells: most lie on the code and query inputs,
whose minimum input delay is 0, and 306 stand before the slices' inputs,
where the slices' timing views ask more hold than the flat timing of both
levels finds. Neither was changed in this round.
