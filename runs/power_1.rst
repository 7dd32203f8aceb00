.. ==========================================================================
.. power_1.rst  Power of release 2.1 by group, unit and clock gate
.. ==========================================================================

==================================================
Power of release 2.1 by group, unit and clock gate
==================================================

1. Source
=========

The figures below come from sign-off's power check of run release_8
(commit 0866894), the signed-off release 2.1: the final netlists with
extracted parasitics at the typical corner, on the activity of the
testbench's workload run over its scan window (9,126 ns at the slice,
9,122 ns at the engine, at 909 ps). The tables were printed by
``scripts/power_breakdown.py`` from that run's ``report.json``,
``power/instances.tsv``, the activity file and the final netlist, and are
pasted here unchanged. Logic cells belong to the unit of the registers
whose data pins they feed, nearest first. Cells that feed no register
data pin (scan enable buffers, ties, output buffers) are counted as
"other". Tree and hold cells stand as units of their own.

The macros are split in three parts. The fixed part is the specification's
2.0 mW a table SRAM and 4.5 mW a codebook SRAM, which no change touches.
The clock pin part is the SRAM view's clock pin energy (1.345 pJ a
transition) times the pin's transitions in the window. The rest is the
views' leakage and their other pins. At the engine the four slices count
with their own run's power (50.68 mW each).

The energy of the scan per vector is ``workload_energy_nj`` over the
vectors of the window, which holds the whole list at both levels (4,096
vectors at the slice, 16,384 at the engine): 462.53 nJ / 4,096 = 112.9 pJ
at the slice and 2,198.45 nJ / 16,384 = 134.2 pJ at the engine.

2. Slice
========

Groups, in mW, as sign-off reports them:

==================  ========
Group               mW
==================  ========
total                  50.68
internal               29.56
switching               4.05
leakage                 1.07
clock                   3.06
sequential              3.89
combinational           2.96
macro                  40.78
==================  ========

Macros in three parts, in mW:

==============================  ========
Part                            mW
==============================  ========
fixed per macro                    16.00
macro clock pins                   23.67
macro leakage and other pins        1.10
==============================  ========

Power by unit, in mW, without the fixed macro power:

====================  ======  ========  ========  ========  ========  ========  ========
Unit                  Cells   Flops     Gates     Logic     Tree      Macros    Total
====================  ======  ========  ========  ========  ========  ========  ========
table SRAM                35     0.000     0.000     0.003     0.000    24.775    24.778
lane                   11069     1.617     0.187     1.206     0.000     0.000     3.009
clock tree               297     0.000     0.000     0.000     2.484     0.000     2.484
bank read               1959     0.920     0.134     0.549     0.000     0.000     1.603
crossbar                1636     0.344     0.090     0.452     0.000     0.000     0.886
intake                  1483     0.444     0.089     0.106     0.000     0.000     0.639
topk                    5704     0.123     0.061     0.289     0.000     0.000     0.473
allocator                410     0.381     0.000     0.046     0.000     0.000     0.427
other                   1411     0.000     0.000     0.172     0.000     0.000     0.172
completion               317     0.059     0.012     0.048     0.000     0.000     0.118
hold                    1229     0.000     0.000     0.000     0.080     0.000     0.080
control                   44     0.003     0.000     0.004     0.000     0.000     0.007
top registers             83     0.002     0.002     0.000     0.000     0.000     0.004
====================  ======  ========  ========  ========  ========  ========  ========

Clock gating by unit over the workload window. A gate's enable rate is
the share of cycles in which its gated clock pulses:

====================  ======  ======  ======  ======================
Unit                  Gated   Free    Gates   Enable rate (min/mean/max)
====================  ======  ======  ======  ======================
allocator                  0     160       0  \-
bank read                312      80      32  0.80 / 0.82 / 0.82
completion                52       1       4  0.41 / 0.41 / 0.41
control                    0       2       0  \-
crossbar                 320       8      32  0.05 / 0.43 / 0.83
intake                   920       9      58  0.10 / 0.15 / 0.41
lane                    3072     568     200  0.05 / 0.08 / 0.83
top registers             74       1       5  0.00 / 0.00 / 0.00
topk                    1522       3     104  0.00 / 0.03 / 0.41
====================  ======  ======  ======  ======================

3. Engine
=========

Groups, in mW, as sign-off reports them:

==================  ========
Group               mW
==================  ========
total                 241.01
internal               16.63
switching               3.12
leakage                 0.54
clock                   2.14
sequential              3.46
combinational           2.34
macro                 233.08
==================  ========

Macros in three parts, in mW:

==============================  ========
Part                            mW
==============================  ========
slices, their own runs            202.72
fixed per macro                    18.00
macro clock pins                   11.84
macro leakage and other pins        0.52
==============================  ========

Power by unit, in mW, without the fixed macro power:

====================  ======  ========  ========  ========  ========  ========  ========
Unit                  Cells   Flops     Gates     Logic     Tree      Macros    Total
====================  ======  ========  ========  ========  ========  ========  ========
codebook SRAM             13     0.000     0.000     0.000     0.000    12.352    12.352
distributor             3147     1.029     0.000     1.433     0.000     0.000     2.462
clock tree               235     0.000     0.000     0.000     1.947     0.000     1.947
code intake             1977     0.980     0.000     0.771     0.000     0.000     1.751
merge                   2421     0.812     0.000     0.002     0.000     0.000     0.814
other                   1640     0.000     0.000     0.205     0.000     0.000     0.205
query store             1285     0.189     0.014     0.001     0.000     0.000     0.204
result out               479     0.133     0.000     0.000     0.000     0.000     0.133
ahb slave               1069     0.122     0.003     0.001     0.000     0.000     0.125
crossing core            434     0.068     0.000     0.001     0.000     0.000     0.068
hold                     917     0.000     0.000     0.000     0.057     0.000     0.057
build control            139     0.050     0.000     0.000     0.000     0.000     0.050
distance units          5078     0.004     0.034     0.005     0.000     0.000     0.042
top registers             42     0.040     0.000     0.000     0.000     0.000     0.040
table broadcast          292     0.015     0.002     0.000     0.000     0.000     0.018
registers                 31     0.007     0.000     0.000     0.000     0.000     0.007
sequencer                 22     0.006     0.000     0.000     0.000     0.000     0.006
core reset sync            3     0.003     0.000     0.000     0.000     0.000     0.003
fabric reset sync          3     0.001     0.000     0.000     0.000     0.000     0.001
slices                     4     0.000     0.000     0.000     0.000     0.000     0.000
====================  ======  ========  ========  ========  ========  ========  ========

Clock gating by unit over the workload window. A gate's enable rate is
the share of cycles in which its gated clock pulses:

====================  ======  ======  ======  ======================
Unit                  Gated   Free    Gates   Enable rate (min/mean/max)
====================  ======  ======  ======  ======================
ahb slave                190     193      13  0.00 / 0.00 / 0.00
build control              0      35       0  \-
code intake                0     573       0  \-
core reset sync            0       2       0  \-
crossing core              0      47       0  \-
distance units          1232       0      78  0.00 / 0.00 / 0.00
distributor                0     617       0  \-
fabric reset sync          0       2       0  \-
merge                      0     581       0  \-
query store              512     136      32  0.00 / 0.00 / 0.00
registers                  0       5       0  \-
result out                 0      96       0  \-
sequencer                  0       4       0  \-
table broadcast           74      11       5  0.00 / 0.00 / 0.00
top registers              0      29       0  \-
====================  ======  ======  ======  ======================

4. Reading
==========

The table SRAMs' clock pins are 23.67 of the slice's 50.68 mW, because
``core_clk`` reaches all eight macros in every cycle while a bank reads in
82% of the window's cycles (the bank read gates' enable rate). Gating each
SRAM clock on its bank's enable saves at most 18% of that, about 4.3 mW,
less than the 5.1 mW that the slice goal asks. The rest must come from the
clock distribution. The free-running tree (148 buffers, 2.02 mW of its
2.48 mW) drives 435 clock gates and 832 free flops. Synthesis split the 122
enables of the slice into 435 gates of about 15 registers, so 300 of those
gates serve registers that load in 3 to 15% of cycles (lane and shadow
codes, queue, top-k entries) and still take the full clock at their own
input and at the tree above them. The free flops are mostly the allocation
loop registers, which stay ungated by design, because a gate's enable would
lengthen the loop.

The codebook SRAMs' clock pins are 11.84 mW of the engine's own 38.3 mW
(241.01 mW less four slices of 50.68 mW). No codebook access happens in the
window, so a gate on each codebook clock saves nearly all of it. The
engine's other large items are registers without gates in the merge (581
flops, idle during a scan, 0.81 mW), the distributor and the code intake,
which move the code beats every cycle.

Leakage is 1.07 mW at the slice, of which 1.03 mW is the SRAM views', so
low-leakage cells off the critical paths would gain less than 0.05 mW and
were not tried. Hold cells take 0.08 mW a slice and 0.06 mW at the top.
The crossbar's logic and wires take 0.45 mW and its registers 0.34 mW, so
a crossbar between the bank rows could save only part of that; it was not
tried ahead of the clock changes.
