.. ==========================================================================
.. area_1.rst  Area recovery floorplan at placement and global route
.. ==========================================================================

=======================
Area recovery floorplan
=======================

1. Run
======

``make slice-abstract engine-route engine-check`` on the flow of commit
3a9356a, on 8 threads, with the synthesized netlists of release 1.2 (the
RTL and constraints are unchanged), followed by ``make signoff-slice
signoff-engine`` on that build as a trial. The floorplan was judged at
placement and global route before any detailed route was kept.

2. Change
=========

Release 1.2 placed the four codebook SRAMs side by side north of the north
slices' pin bands, which set an 88.48 um spine, and its south half held
little beyond the stream input registers. The new floorplan places SRAMs 0
and 1 north of the north slices' pin bands and SRAMs 2 and 3 south of the
south slices' bands. Each pair faces across a 22.4 um channel, with its read
pins toward the centre line, so the spine is 58.0 um wide. The slice's pin
band was cut from 20 um to 16.2 um (328 pins on 337 M4 tracks), which lets a
codebook SRAM fit beside a slice 102.4 um tall. The slice then follows from
its 56% core and the 1.5:1 die. Both levels take the spine width, the gap
between the slices, the pin band and the codebook height from one outline
file, so the slice's supply pin lattice follows the engine's die.

The following table compares the outlines.

=====================  ======================  ======================
Figure                 Release 1.2 (release_4) This run
=====================  ======================  ======================
Slice die              127.494 x 109.620 um    134.352 x 103.950 um
Slice core area        13,468 um2              13,456 um2
Slice pin band         20.0 um                 16.2 um
Spine                  88.48 um                58.00 um
Engine die             343.494 x 231.390 um    326.754 x 220.050 um
Engine die area        79,481 um2              71,903 um2
Aspect                 1.48:1                  1.48:1
Slice supply pitch     8.000 um                7.126 um
Bumps (VDD, VSS)       40, 40                  40, 35
=====================  ======================  ======================

3. Placement and global route
=============================

The following table gives the flow's own figures at placement (ideal
clocks) and after detailed routing, on the layout tool's extraction.

==========================  ===========  ===========  ===========  ===========
Figure                      Slice 1.2    Slice        Engine 1.2   Engine
==========================  ===========  ===========  ===========  ===========
Placed setup slack          +63.0 ps     +67.8 ps     +69.2 ps     +65.4 ps
Placed hold slack           +26.5 ps     +26.6 ps     +11.3 ps     +11.4 ps
Allocation loop, placed     +63.0 ps     +67.8 ps     -            -
Grant registers, placed     +80.2 ps     +72.7 ps     -            -
First route overflow        6,124 on     6,052 on     12,321 on    18,156 on
(tracks on edges)           1,535        1,800        2,844        4,936
Final overflow              7 tracks     2 tracks     2 tracks     3 tracks
Routed setup slack          +41.3 ps     +39.6 ps     +40.3 ps     +40.0 ps
Routed hold slack           +20.4 ps     +26.1 ps     +24.5 ps     +22.1 ps
Grant registers, routed     +53.3 ps     +50.0 ps     -            -
Cells                       25,482       25,729       20,110       20,102
Routing violations          0            0            0            0
==========================  ===========  ===========  ===========  ===========

Global routing of the engine started with about half again as much
overflow as release 1.2, on a spine a third narrower, and converged to
three tracks before detailed routing, which ended with no violation. The final
congestion report reads 15.0% of the engine's tracks in use (33.5% on M3,
the most used layer), against 10.4% on the wider spine.

The slice's wider, lower shape kept the lanes and the allocator together
between the bank rows (58.6 um between the rows against 64.3 um). Its worst
placed path is still the allocation loop, 4.8 ps better than in release
1.2, and the grant registers that the ECO feeds keep +50.0 ps after routing
against the 40 ps that the ECO needs. The engine's worst placed paths stay
inside the distance units, from ``pair_sum`` to ``distance``:

.. code-block:: text

   placed  u_distance_0.pair_sum[0][0] -> u_distance_0.distance[16]   +65.4 ps
           u_distance_3.pair_sum[1][0] -> u_distance_3.distance[16]   +66.2 ps
   routed  u_distance_3.pair_sum[0][0] -> u_distance_3.distance[16]   +40.0 ps
           u_code_intake.read_slot -> u_distributor.vec_id[69]         +48.3 ps

The split of the table build does not show among the worst paths. On the
routed database with global-route parasitics, the paths into the table
broadcast register keep +311 ps, the write data from the crossing to the
south pair +178 ps against its 909 ps maximum delay, the south pair's
address +437 ps, the code stream inputs +520 ps and the query inputs
+609 ps.

The following table gives the fill of the spine's regions in the final
layout, standard cells without taps and fill over the rows of each region.

================================  ==========  ==========  ======
Region                            Rows        Cells       Fill
================================  ==========  ==========  ======
South channel (beside SRAMs 2, 3) 1,737 um2   819 um2     47%
Centre band                       2,487 um2   1,390 um2   56%
North channel (beside SRAMs 0, 1) 1,738 um2   665 um2     38%
Gaps between the slices           2,058 um2   150 um2     7%
================================  ==========  ==========  ======

The following table gives where the placer put each block's registers in
the final layout, as the mean height of its flops (die coordinates; the
centre line is at 110.0 um, the south pair spans 2.7 to 86.7 um and the
north pair 133.3 to 217.3 um).

=======================  ============  ====================================
Block                    Mean height   Region
=======================  ============  ====================================
Query store              41.5 um       south channel
Code intake              72.0 um       south channel
Distance units 2, 3      88.6, 90.0    south channel mouth, at the read pins
Distribution             107.4 um      centre band
Table broadcast          108.8 um      centre band
Merge                    128.2 um      centre band
Distance units 0, 1      126.6, 128.7  north channel mouth, at the read pins
Result output            153.3 um      north channel
Crossing, core side      165.9 um      north channel
AHB-Lite slave           188.6 um      north channel
=======================  ============  ====================================

The placer keeps the code intake about 70 um from the south pins, as it did
in release 1.2 (78.5 um from them), because the intake feeds the
distribution at the centre line and its inputs have slack to spare.

4. Fault met
============

The engine's clock stage first stopped while the chains were ordered by
clock leaf:

.. code-block:: text

   [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance output2397

In the new placement one chain ends on the buffer of ``scan_out[3]``, which
the placement script keeps from repair so that every port keeps its buffer.
The reorder now lifts that mark for the reconnection alone (commit 989e4c2).

5. Checks
=========

The floorplan check now holds the codebook as two pairs, one on each side
of the centre line, facing east and west across their channels, with the
read data pins at the end next to the centre line. It passed on the placed
engine, and failed on a copy in which SRAM 2 was turned (MY in place of
R180) so that its read pins faced away from the centre line:

.. code-block:: text

   FAIL codebook u_codebook_2.u_sram read pins face away from the centre line
   check_floorplan: pqs_engine FAILED (1 findings)

6. Sign-off trial
=================

The sign-off command ran on both levels of this build with its output in a
folder of its own. The slice passed. The engine passed every check that it
could run. Its power, drop and levels checks could not run, because the
engine's configuration reads the slice's report from the release run's
folder, which the trial did not write:

.. code-block:: text

   SIGNOFF PASS pqs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   ERROR power        0 of 1 items passed, 747 s
           error run: macro.report: there is no file build/signoff_full/pqs_slice/report.json
   SIGNOFF FAIL pqs_engine (not signed off): 27 passed; failed: power, ir, levels; not applicable: frozen, antenna, rebuilt, record

With the slice's trial report linked to that folder, ``--only
power,ir,levels`` passed: 241.2 mW, and a drop of 0.92% on VDD and 1.08%
on VSS at the clock leaf of SRAM 2, in the strip south of the south pair.
The whole design was then rebuilt from a clean checkout in run release_5.

The following table gives the trial's sign-off figures.

==========================  ==============  ==============
Figure                      Slice           Engine
==========================  ==============  ==============
Setup slack at SS           +49.2 ps        +46.3 ps
Hold slack at FF            +8.6 ps         +8.7 ps
Die area                    13,966 um2      71,902 um2
Power (workload, TT)        50.7 mW         241.2 mW
Drop, VDD / VSS             0.77% / 0.68%   0.92% / 1.08%
Throughput                  6.527 lookups   1.633 vectors
==========================  ==============  ==============
