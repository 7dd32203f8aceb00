.. ==========================================================================
.. specification.rst  Babol-PQS engine specification
.. ==========================================================================

=========================
Babol-PQS specification
=========================

1. Function
===========

Babol-PQS scores one query at a time against an inverted list of
product-quantized vectors and returns the 32 vectors nearest to the query.
A vector holds 16 one-byte codes, one for each of 16 subspaces. A subspace
has four signed 8-bit dimensions and 256 centroids, so a query has 64
dimensions. Distance is squared L2, approximated by the sum of 16 table
entries.

For each query the engine builds a distance table of 16 x 256 entries,
broadcasts it to four scan slices, streams the list's codes through the
slices, and merges the four slices' sorted results into one list. The main
clock ``core_clk`` runs at 1.1 GHz (909 ps). The codebook is loaded over a
32-bit AHB-Lite slave on ``fabric_clk`` (500 MHz, asynchronous to
``core_clk``).

The ports, the register map and the transfer rules are given in the
Babol-PQS interface specification. This document defines the behaviour
behind them and the implementation plan.

1.1 Levels
----------

The following table lists the levels and their fixed names.

============================  ==============================================
Item                          Name
============================  ==============================================
Top level                     ``pqs_engine``
Hardened partition            ``pqs_slice``, instances ``u_slice_0`` to ``u_slice_3``
Clocks                        ``core_clk``, ``fabric_clk``
Resets at the top             ``core_rst_n``, ``fabric_rst_n`` (active low)
Modes                         ``func``, ``shift``
Lane count parameter          ``LANES`` (6 to 8)
Throughput figures            ``slice_lookups_per_cycle``, ``engine_vectors_per_cycle``
============================  ==============================================

1.2 Operation sequence
----------------------

The engine runs one query at a time in the order below. The top-level
sequencer is in exactly one of these states.

=========  =================================================================
State      Action
=========  =================================================================
IDLE       ``query_tready`` is high. Waits for the first query beat.
QUERY      Takes query beats up to ``query_tlast``.
BUILD      Computes and broadcasts the 4,096-entry table (1,024 writes).
SCAN       Takes code beats up to ``code_tlast`` and sends vectors to the slices.
DRAIN      Waits until every slice reports idle after the end of the list.
MERGE      Sends the merged result list, then returns to IDLE.
=========  =================================================================

``query_tready`` is high only in IDLE and QUERY, so a query that arrives
during a scan waits until the previous result has been sent in full.
``code_tready`` can be high only in SCAN. This ordering means that the
distance table is never rewritten while a list is scanned, and that the
next list's codes never reach a slice before its previous list has been read.

2. Table build
==============

2.1 Codebook
------------

The codebook is held in four ``fakeram_256x128`` SRAMs. SRAM k holds
subspaces 4k to 4k+3. Word c of SRAM k holds centroid c of those four
subspaces: subspace 4k+j in bits 32j+31:32j, dimension i of that subspace
in byte i of that field. The AHB-Lite address map follows the same layout
(interface specification, section 4).

2.2 Query store
---------------

A query is four beats of 128 bits. Beat n holds dimensions 16n to 16n+15,
dimension d in bits 8(d mod 16)+7 : 8(d mod 16). Subspace s therefore
lies in beat s/4 (integer division), bytes 4(s mod 4) to 4(s mod 4)+3.

A query whose ``query_tlast`` comes on beat 0, 1 or 2 is padded with zero
dimensions and sets the sticky error bit QUERY_SHORT. Beats after the fourth
are dropped up to and including the one with ``query_tlast``, and set
QUERY_LONG. Either way the query is used, and it is paired with the next list.

2.3 Distance units
------------------

There are four distance units. Unit k reads SRAM k once every four cycles
and in each cycle computes one entry:

.. code-block:: text

   d(s, c)     = sum over i = 0..3 of (q[4s+i] - cb[s][c][i])^2      (18 bits)
   entry(s, c) = min(d(s, c) >> shift, 65535)                        (16 bits)

Both operands are signed 8-bit values, so a difference lies in -255..255,
a square in 0..65,025 and the sum below 2^18. ``shift`` is the SHIFT field of
the CONTROL register (0 to 3, reset value 2).

The build runs through 1,024 write cycles. Write cycle w = 4c + j (c = 0..255,
j = 0..3) produces the four entries (s, c) for s = j, 4+j, 8+j and 12+j, one
from each unit, which form one table word:

.. code-block:: text

   bank    = c[2:0]
   address = {j[1:0], c[7:3]}                (7 bits)
   data    = {entry(12+j,c), entry(8+j,c), entry(4+j,c), entry(j,c)}

The word is registered and sent on the ``tbl_`` port of all four slices in the
same cycle. The build ends a fixed pipeline latency after the last write
cycle, about 1,040 cycles after the query's last beat.

2.4 Table layout in a slice
---------------------------

Entry (s, c) lies in bank c[2:0], word {s[1:0], c[7:3]}, slot s[3:2], where
slot k occupies bits 16k+15 : 16k of the 64-bit word. A slice has one
``fakeram7_128x64`` SRAM per bank.

3. Distribution
===============

In SCAN the code stream is accepted. A beat carries two vectors: the low
vector in ``code_tdata[127:0]`` with ID ``code_tuser``, and the high vector in
``code_tdata[255:128]`` with ID ``code_tuser`` + 1 (modulo 2^24). Code s of a
vector lies in bits 8s+7 : 8s of its half. ``code_tkeep`` selects the
vectors:

==========================  ================================================
``code_tkeep``              Vectors taken
==========================  ================================================
all ones                    low and high
``0x0000FFFF``              low only
zero, with ``code_tlast``   none (ends the list; alone it is an empty list)
any other value             low only, and sticky error bit CODE_KEEP is set
==========================  ================================================

Each vector is sent to one slice over its ``vec_`` link. The slices are
chosen in rotating order among those whose link is ready. The order of
assignment does not change any distance, only the order of equal distances
in the result (section 6).

After the beat with ``code_tlast`` has been accepted and all its vectors have
been transferred, the top sends a one-cycle ``ctl_end`` to every slice and
enters DRAIN. The number of vectors in the list is counted and given in the
result (section 6).

The timing of the code path is the implementation's, and the interface
leaves it free. Because every grant shows in ``code_tready`` and in the
order of equal distances, the engine testbench checks both against a cycle
model that uses the following latencies.

==========================  ==================================================
Step                        Timing
==========================  ==================================================
``code_tready``             registered, high in a cycle of SCAN when the
                            two-entry code buffer held at most one beat at the
                            end of the previous cycle and no beat with
                            ``code_tlast`` has been accepted
Link choice                 the oldest held beat offers its low vector, then
                            its high vector, each to the next free link in
                            rotating order from one past the link last used
                            (link 3 after reset); a link is free when its
                            ``vec_valid`` is low or its ``vec_ready`` is high
``vec_ready``               registered, high when the slice's intake queue at
                            the end of the previous cycle held at most two
                            vectors, or three when ``vec_ready`` was low
Completion                  a vector's completion register is valid from the
                            fifth cycle after its last grant
==========================  ==================================================

4. Scan slice
=============

A slice holds the table in eight banks and scores each vector by reading its
16 entries, one per cycle per bank. Up to eight lookups per cycle are
possible, one per bank. The slice has LANES lanes (planned 8), each of which
works on one vector at a time and may visit its subspaces in any order.

The slice pipeline has six stages. A grant in cycle t is handled by stage 3
in cycle t+1.

======  ================  ==================================================
Stage   Name              Work
======  ================  ==================================================
1       Intake            Link register, intake queue, lane shadows
2       Allocation        Match lanes to banks, one cycle
3       Subspace select   Choose the subspace, form the bank address
4       Bank read         SRAM read and 4:1 slot select
5       Crossbar          8 x 16-bit crossbar, accumulation per lane
6       Completion        One completion per cycle into the top-k list
======  ================  ==================================================

4.1 Cycle numbering
-------------------

Cycle 0 is the first cycle in which ``core_rst`` is low. Every register
named below holds its reset value in cycle 0. "At the end of cycle t" means
at the rising edge that ends cycle t.

4.2 Intake
----------

A transfer on the ``vec_`` link happens in cycle n when ``vec_valid`` and
``vec_ready`` are both high in cycle n. The vector is written into the
intake queue at the end of cycle n+1. The queue is a FIFO of four entries,
and ``vec_ready`` is lowered early enough that no transferred vector is
ever lost. Each queue entry also holds the vector's per-bank code counts,
which are computed before the vector enters a lane.

Each lane has a shadow register with three states: FREE, FULL and LOADING.
In each cycle t in which the queue is not empty at the start of the cycle
and at least one shadow is FREE, the head of the queue moves to the shadow
of the lowest-numbered lane whose shadow is FREE. The shadow is FULL from
cycle t+1.

A lane is either EMPTY or ACTIVE. A lane loads its shadow in cycle t when
its shadow is FULL in cycle t and either

- the lane is EMPTY in cycle t, or
- the lane is ACTIVE, has exactly one code left, and is granted in cycle t.

Loading has two steps:

1. At the end of cycle t the lane's per-bank counts and flags take the
   shadow's counts. The lane is ACTIVE and requests from cycle t+1.
2. At the end of cycle t+1 the lane's codes, subspace mask (all 16 bits
   set) and ID take the shadow's. The shadow is LOADING in cycle t+1 and
   FREE from cycle t+2.

The codes and mask move one cycle after the counts because stage 3 still
uses the old vector's codes for the grant of cycle t. A lane that is granted
its last code in cycle t while its shadow is not FULL becomes EMPTY at the
end of cycle t, and keeps its codes until it next loads.

When a lane is granted its last code, the vector's ID is copied into the
lane's completion ID register at the end of that cycle.

4.3 Allocation
--------------

For each lane l and bank b the slice keeps the number of codes of the lane's
vector that are still to be read from bank b, cnt[l][b] (0 to 16). Lane l
requests bank b in cycle t when it is ACTIVE and cnt[l][b] >= 1.

Each lane has a pointer lp[l] over the eight banks, and each bank has a
pointer bp[b] over the LANES lanes. "The first x in order from p" means the
first x that satisfies the condition in the order p, p+1, ... taken modulo
the number of items (8 banks, or LANES lanes).

The allocator is input-first and separable, with two iterations in one cycle:

1. Iteration 1. Each lane with at least one request picks the first bank in
   order from lp[l] that it requests. Each bank that was picked grants the
   first lane in order from bp[b] among the lanes that picked it.
2. Iteration 2. Each lane that was not granted in iteration 1 picks the first
   bank in order from lp[l] among the banks that it requests and that granted
   no lane in iteration 1. Each such bank that was picked grants the first
   lane in order from bp[b] among the lanes that picked it in iteration 2.

A lane is granted at most one bank and a bank grants at most one lane in a
cycle. A granted lane decrements cnt[l][b] at the end of the cycle. A lane
that is not granted requests again in the next cycle.

Pointer rules of the base revision:

.. code-block:: text

   lp[l] in cycle t = (l + t) mod 8
   bp[b] in cycle t = (b + t) mod LANES

Both are one-hot registers, advanced by one place every cycle from their
reset values. For LANES = 8 every lane pointer equals the bank pointer of the
same index in every cycle, and all pointer bits are copies of one 8-bit ring.
Each pointer is still a register of its own, because the ECO revision
(section 8) changes only the bank pointers. Synthesis keeps the 8 x LANES
bank pointer flops by name, and CI counts them in the netlist.

The grants of cycle t are shown on the ``trace_`` port in cycle t+1:
``trace_valid[b]`` is high when bank b granted a lane, and
``trace_lane[3b+2:3b]`` is that lane.

4.4 Subspace select
-------------------

For a grant of bank b to lane l in cycle t, stage 3 chooses in cycle t+1 the
lowest-numbered subspace s whose mask bit is set and whose code has
c[2:0] = b, and clears that mask bit at the end of cycle t+1. It registers
the bank address {s[1:0], c[7:3]}, the slot s[3:2], the lane, and the flags
first (the vector's first grant) and last (its last grant).

4.5 Bank read and crossbar
--------------------------

Each bank reads its SRAM with the registered address, selects the 16-bit
entry of the registered slot, and registers it with the lane and the flags.
The crossbar returns each bank's entry to its lane. A lane adds the entry to
its 20-bit sum, or loads it when the first flag is set. When the last flag
is set, the sum and the completion ID go to the lane's completion register.

4.6 Completion and top-k list
-----------------------------

One completion register per cycle is taken, the first valid one in lane
order from a rotating completion pointer, which then moves to one past the
lane taken. The pointer starts at lane 0 after reset. A lane completes at most once every 16 cycles, so its
completion register is always empty again before its next vector completes.

The top-k list holds up to 32 entries (20-bit distance, 24-bit ID) sorted by
ascending distance. A completion with distance d is inserted when the list
holds fewer than 32 entries or d is strictly less than the distance of
entry 31. It is inserted after every entry whose distance is less than or
equal to d, and the last entry drops out of a full list. Among equal
distances, the entry inserted earlier therefore stays ahead.

4.7 Control and read-out
------------------------

``ctl_start`` clears the list and lowers ``ctl_idle`` from the next cycle.
``ctl_idle`` rises again only after ``ctl_end`` has been received and every
vector received before it has been inserted into the list or rejected: the
queue and the shadows are empty, every lane is EMPTY, and no entry is left
in stages 3 to 6. The latency of stages 4 to 6 is the implementation's, so
``ctl_idle`` rises no earlier than the 5th cycle after the last grant and
the 2nd cycle after ``ctl_end``, and no later than the 64th cycle after the
later of the two. After reset ``ctl_idle`` is high, the list is empty and
``res_count`` is 0.

While ``ctl_idle`` is high, ``res_count`` gives the number of entries in the
list, and the list is presented on the ``res_`` stream from entry 0 to the
last, with ``res_last`` on the last. The stream follows the valid and ready
rules of the links: once ``res_valid`` is high it stays high, with the same
entry, until the transfer. ``ctl_start`` abandons a read-out in progress, a
held entry included: ``res_valid`` is low from the next cycle. ``res_valid``
is low while ``ctl_idle`` is low, when the list is empty, and after the last
entry has been read. The entries are consumed by the read-out, so a list can
be read once. ``res_count`` is kept until the next ``ctl_start``.

The slice's ``core_rst`` is driven from a register in the top's spine and
takes effect at the next rising edge, so one cycle of it resets the slice.
``vec_ready`` is low in cycle 0. The table SRAMs keep their contents through
a reset. The top never sends a vector, a table write or ``ctl_end`` in the
cycle of ``ctl_start``, and table writes arrive only between ``ctl_start``
and the first vector of a list, so a bank never sees a write and a read in
one cycle.

5. The allocation loop
======================

The path from the count flags through both iterations and back to the counts
closes in one cycle at SS. The RTL is structured for that:

- the flags cnt >= 1 and cnt >= 2 are registers, so no count is compared in
  the loop;
- each lane has a registered one-code-left flag, so a lane's reload is one
  gate after its grant;
- lane and bank pointers are one-hot, and both arbiters are parallel-prefix
  rotating priority selectors;
- the subspace choice is in stage 3, outside the loop;
- the loop registers hold their value through a 2:1 select and are not
  clock-gated, because a clock gate's enable setup (about 45 ps at SS)
  and its early clock would come out of the loop's budget.

The allocator, the count flags and the lane arbiters are placed together in
the middle of the slice. SLVT cells are used on the loop first. The base
layout keeps at least 40 ps of setup slack at SS on every grant signal, so
that the ECO of section 8 can feed the grants into the bank pointers.

6. Merge and result
===================

In DRAIN the top waits until all four ``ctl_idle`` are high, which can happen
only after the slices have received ``ctl_end``. In MERGE it reads the lists
of the slices whose ``res_count`` is not zero, through a three-entry prefetch
buffer per slice, and sends one entry per cycle: the smallest head distance,
and the lowest slice number among equal distances. It sends
min(32, sum of the four counts) entries, which equals min(32, vectors in the
list), and marks the last with ``result_tlast``. A list with no vectors is
answered with one beat that has ``result_tlast`` and the empty flag set.

The set of distances in a result is fixed by the codes alone. The order of
IDs among equal distances depends on the slice assignment and the order of
completion, and is free.

7. Clocks, resets and modes
===========================

7.1 Clocks
----------

The following table lists the clocks.

==============  ===========  ============  =======================================
Clock           ``func``     ``shift``     Contents
==============  ===========  ============  =======================================
``core_clk``    909 ps       10 ns         everything but the AHB-Lite slave
``fabric_clk``  2.0 ns       10 ns         AHB-Lite slave, fabric side of the crossing
==============  ===========  ============  =======================================

Setup uncertainty is 27 ps and hold uncertainty 8 ps on both clocks in both
modes. Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with 5%
OCV derates on cells and nets and 10% on the SRAMs, whose views are typical
only.

7.2 Reset synchronizers
-----------------------

Each reset pin is sampled as data by two plain flip-flops in its own clock
domain, so that both assertion and release are synchronous. Every register
of the domain, the port gates included, is reset from the second flip-flop.
An asynchronous assertion would change the reset inside the setup window of
the registers that take it as data, and could then let a codebook write go to
a half-reset address. These two flops are not scan flops and are kept out of
the scan chains.

The internal reset asserts at the second rising edge after the pin falls and
releases at the second rising edge after it rises. A reset pulse must last at
least four cycles of its clock, with the clock running. At power-up both
resets must be asserted together for that time.

The synchronized reset also gates ``code_tready``, ``query_tready``,
``result_tvalid`` and ``ahb_hreadyout`` directly, so that no port takes a
transfer in a cycle in which the logic behind it is in reset. In test mode
(``test_mode`` = 1) each synchronizer is bypassed and the pin drives the
internal reset directly.

Every other control register uses a synchronous reset, because no ASAP7
scan flop has an asynchronous one. Data registers that a valid flag or a
state qualifies (codes, IDs, sums, list entries, holding registers) have no
reset. The slices receive a registered copy of the core
domain's reset on ``core_rst``.

7.3 Reset of one domain alone
-----------------------------

``core_rst_n`` alone:

- The sequencer returns to IDLE, and all stream ports refuse transfers while
  the reset is asserted. A result in progress is abandoned.
- The distance table is invalid until the next build. The codebook SRAMs keep
  their contents. SHIFT returns to 2 and the sticky error bits clear.
- A crossing request that was raised before the reset may or may not have
  been performed. Both outcomes are legal.
- After the reset the core side of the crossing holds its ready level low
  until the fabric side has seen it low (section 7.4). While that level is low
  the AHB-Lite slave answers ERROR to every access that needs the core side,
  and clears its request and its open codebook line. A line that held a
  valid word is reported lost by an ERROR (interface specification, section
  3.2), and software writes it again.

``fabric_rst_n`` alone:

- The AHB-Lite slave drives HREADYOUT high with OKAY, and ignores the
  address phases that it sees in reset. Its open codebook line is cleared.
- A crossing request already raised is not withdrawn. It stays high until the
  synchronized acknowledge rises, so the core completes that operation with
  the held address and data. After its reset the fabric side starts no new
  request until the synchronized acknowledge is low.
- Scanning continues, because every configuration register is in the core
  domain.

7.4 Crossing
------------

The fabric-to-core crossing is a four-phase request and acknowledge
handshake, with two-flop synchronizers on request, acknowledge, the core's
ready level and its echo. All AHB-Lite accesses that need the core (codebook writes and
reads, register accesses) use this one channel.

==============  ===========  ================================================
Signal          Domain       Rule
==============  ===========  ================================================
request         fabric       Rises only while request and synchronized
                             acknowledge are low and the synchronized ready
                             level is high. Falls when the synchronized
                             acknowledge is high, or at once when the
                             synchronized ready level is low. Not cleared by
                             the fabric reset.
held operation  fabric       Operation, address and 128-bit data. No reset.
                             Loads only while request and synchronized
                             acknowledge are both low.
ready level     core         Cleared by the core reset. After the reset it
                             stays low for at least 16 cycles, then rises in
                             the first cycle in which the synchronized
                             request and the synchronized echo are both low.
echo            fabric       The synchronized ready level delayed by one more
                             flop, with no reset, returned to the core.
acknowledge     core         Cleared by the core reset. Rises after the
                             operation is done, while ready is high and the
                             synchronized request is high. Falls when the
                             synchronized request is low.
read data       core         32 bits, no reset, loaded with the operation's
                             result before the acknowledge rises.
==============  ===========  ================================================

The ready level's synchronizer in the fabric domain is not reset by
``fabric_rst_n``. If the request flop starts at 1 after power-up, the low
ready level during the core reset clears it, so the handshake cannot wait
for a request that never falls.

The fabric side may raise a request in the cycles before it sees a low ready
level, and then withdraws it with ERROR. The core must not perform such a
request, or its acknowledge would end the next access with OKAY and the old
read data. The core therefore raises its ready level only once the echo shows
that the fabric side has seen the level low, and so has withdrawn every
request that it raised before. The 16 cycles make sure that the echo it reads
is not left over from an earlier reset: the ready level is low for at least 20
cycles, which covers the round trip of about three fabric and three core
cycles as long as the ``fabric_clk`` period is at most five ``core_clk``
periods. That holds in both modes.

Codebook writes, writes to CONTROL and codebook reads are held in wait states
from a query's first beat until its table build ends. The core side performs
such an operation only while the sequencer is in IDLE, SCAN, DRAIN or MERGE,
and does not acknowledge it before. An operation performed in the cycle in
which the first query beat is taken still comes before that query's build,
which reads the codebook and SHIFT many cycles later, so the sequencer's
registered state is enough and no stream pin reaches the crossing. A codebook read in the middle of a build
would replace the SRAM output that a distance unit is still using.

7.5 Scan and clock gating
-------------------------

Scan is full scan with clock gating. Scan flops replace every flop except the
flops of the reset synchronizers and of the crossing's synchronizers. Synthesis inserts ASAP7 integrated clock gates on
registers that have a load enable (queue, shadows, lane codes, completion
registers, the top-k list, the query store and the crossing's holding
registers), and their test enable is connected to ``scan_en``. The allocation
loop registers are excluded from clock gating (section 5). In the slice all
registers of one enable share one gate, up to 192 of them, and the layout
builds a tree behind the gate, so that fewer gates take the free-running
clock. The engine's gates take about 15 registers each and drive them
directly. The shadows' gates in the slice get one buffer more behind them,
because each lane copies its shadow over paths of one inverter, and that
buffer's delay meets the copy's hold in place of a delay cell on every bit.

Each SRAM is clocked through a clock gate of its own, an ``ICGx4`` cell in
the wrapper ``pqs_clock_gate``. The gate's enable is the SRAM's chip enable,
and its test enable is ``scan_en``. A table bank's chip enable is the
registered read valid of the bank or a table write to it, and a codebook
SRAM's is the registered ``sram_ce`` of the build control, high for a build
read or a fabric access. Both come from registers, so the gate's enable has
the whole cycle less the gate's setup time. An SRAM therefore sees a clock
edge only in a cycle in which it reads or writes, and the read data stays
as the last access left it, as it does with a free clock and the chip
enable low. These are the only clock gates in the RTL.

The following table gives the share of cycles in which each SRAM is clocked
on the workload over its scan window (run named in section 10.8).

===================  ===========  ==========================================
SRAM                 Clocked      Cycles
===================  ===========  ==========================================
Table bank           82%          each bank read (6.53 lookups over 8 banks)
Codebook SRAM        0%           no build or fabric access during a scan
===================  ===========  ==========================================

In ``func`` the gates' enable setup and hold are timed like a register's. In
``shift`` the test enable holds every gate open, so every SRAM clock runs.

In ``func``, ``scan_en`` and ``test_mode`` are held at 0 by case analysis. In
``shift``, ``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz.
ASAP7 scan flops have only an inverted output, so each chain inverts at every
flop, and the shift simulation expects that.

The slice has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``. The engine
has four chains of its own on ``scan_in[3:0]`` and ``scan_out[3:0]``, and chain j
of slice i on bit 4 + 4i + j. Every chain holds flops of one clock. The
engine's chain 3 holds its 379 ``fabric_clk`` scan flops and nothing else,
and chains 0 to 2 share its ``core_clk`` scan flops. The slices' chains are
all ``core_clk``.

In ``shift`` the two clocks may reach the engine's pins up to 2 ns apart in
either order (a fifth of the 10 ns period), because on the chip they come
through separate trees and test clock multiplexers. No chain changes clock,
so a chain shifts correctly at any skew between the two clocks, and each
chain's ports are timed against its own clock. The shift constraints add
the 2 ns to the uncertainty between the two clocks, for setup and hold in
both directions, so that a chain step or a port that changed clock would
fail sign-off's timing.

A path between the domains that ends at a flop's D pin carries nothing in
``shift``, because every scan flop then takes its scan input. Those paths,
the synchronizers' first stages and the codebook SRAMs' inputs keep a bound
of one shift period and no hold check in ``shift``, in the same way as the
crossing in ``func``. No other path joins the two clocks in ``shift``.

A lockup latch at each change of clock was the other choice. It would have
kept chain 3 as long as the others, but the longest chains are the slices'
1,776 flops, so the shorter chain costs no test time, and the engine needs
no latch cell, no latch timing and no new test port.

8. ECO revision
===============

The ECO revision changes only the bank pointer rule:

.. code-block:: text

   bp[b] at the end of cycle t = (g + 1) mod LANES   if bank b granted lane g in cycle t
                               = bp[b]                if bank b granted no lane

The bank pointers start at b mod LANES after reset, as in the base
revision, and the lane pointers keep the base rule. The next value of each bank pointer is
a separate small block in the base RTL, so that the ECO changes that block
alone. In the ECO revision each bank pointer depends on its own bank's grant,
which closes a second loop through the same arbiters plus a 2:1 select; the
base layout keeps the slack for it (section 5).

9. Throughput
=============

A cycle model of the allocator with every lane always loaded gives 6.50 to
6.59 lookups per cycle on uniformly random codes over six seeds of 4,000
cycles. The model in this project reproduces that estimate (see the README for
the run). The target is 6.4 lookups per cycle per slice and 1.6 vectors per
cycle for the engine, scaled by LANES/8 for fewer lanes. The margin is about
2%, so the intake never leaves a finishing lane a cycle without a vector: the
counts of the next vector are loaded in the last grant's cycle.

The testbenches measure both figures over the scan window of a long list of
uniformly random codes: ``slice_lookups_per_cycle`` is the number of grants
divided by the cycles from the first grant to the last, over a list of at
least 4,096 vectors, and ``engine_vectors_per_cycle`` is the number of vectors
divided by the cycles from the first accepted code beat to the first result
beat (a few cycles after the last slice's ``ctl_idle``), over a list of at least 8,192 vectors. Filling the lanes and draining
them costs about 22 cycles per slice and 30 per list, so shorter lists
measure the list's length rather than the allocator.

10. Floorplan and sizes
=======================

The sizes below are derived from measured figures, each named with the run
that measured it.

10.1 Slice
----------

The eight banks stand upright in two rows of four along the slice's long
edges. In each row the two west banks face east and the two east banks face
west, so the outer banks' pins face the next bank's back and the two inner
banks share the middle channel. The north row is mirrored, so that the
address pins of both rows lie toward the middle of the slice. The banks are
not turned, because the router finds no access to their M4 pins across a
turned edge (slice_route_trial). Each bank's address register, slot select
and output register are placed at its pins. The lanes, the allocator and the
accumulators are in the middle, between the rows. The east end of each row
is left free for the pin corner, where the intake queue, the table write
register, the top-k list and the read-out are placed. All slice pins lie on
the east edge, which faces the spine, at its end next to the die's
horizontal centre line. The slice routes on M2 to M6.

The core is sized so that standard cells and banks fill 56% of it in the
routed and filled layout. The clock tree, the hold buffers of both corners
and the repairs are added after synthesis, so the synthesized area is scaled
by the growth of the last full run. The following table derives the core
area.

=================================  ==============  ==========================
Figure                             Value           Source
=================================  ==============  ==========================
Synthesized cells, LANES = 8       3,629 um2       synthesis with ICGx4 gates
Same, every flop as its scan twin  4,146 um2       floorplan of the frozen netlist
Growth to the routed layout        1.10            cells_2 (4,613 / 4,220)
Cells counted                      4,561 um2       4,146 x 1.10
Eight banks of 16.72 x 21.60 um    2,889 um2       kit LEF
Core at 56%                        13,304 um2      (4,561 + 2,889) / 0.56
=================================  ==============  ==========================

The slice's proportions come from the engine (section 10.2). The engine's
die is 1.5:1, its height holds two slices and the 10 um between them, and
its width holds two slices and the 58.0 um spine. A slice of height H is
therefore 0.75 (2H + 10) - 29.0 um wide. This makes the slice wider than
tall, so the bank rows run along its long north and south edges, and the
pins sit on the short edge that faces the spine. The core lies 1.08 um
inside each edge. With the core area above this gives H = 103.4 um and a
width of 133.6 um. A codebook SRAM must also fit beside the slice beyond
its pin band, with 1.08 um on each side, which needs H of at least
16.2 + 84 + 2 x 1.08 = 102.4 um and does not bind.

The slice's floorplan rounds the core up to whole rows (0.270 um) and
sites (0.054 um), and repeats the calculation from the netlist at every
run. The following table gives the outline of the release layout (run
release_10).

==============================  =========================  =================
Figure                          Value                      Source
==============================  =========================  =================
Die                             133.596 x 103.410 um       slice abstract
Core                            131.436 x 101.250 um       375 rows of 2,434 sites
Core area                       13,308 um2                 release_10
Aspect                          1.29:1
Utilization (cells and banks)   55.7%                      release_10
==============================  =========================  =================

Along the core width, the 16.2 um pin corner and the four banks of a row
leave 48.4 um. This gives 12.09 um between an outer bank and its neighbour
and 24.18 um in the middle channel. The two rows take 43.2 um of the core
height and leave 58.0 um between them.

The 328 signal pins are M4 pins on the east edge, one M4 track (0.048 um)
apart. They need 15.74 um, and the band is 16.2 um, ending 1.08 um below
the slice's north edge. Release 1.2 had a 20 um band.

10.2 Top
--------

The die is a rectangle of about 1.5:1, wider than tall. A spine runs from the
south edge to the north edge in the middle. The slices sit two by two beside
it, with at most 10 um between a north and a south slice: the west slices R0
(south) and MX (north), the east ones MY (south) and R180 (north), so that
every slice's pins face the spine near the centre line. The codebook is
placed as two pairs. SRAMs 0 and 1 stand north of the north slices' pin
bands and SRAMs 2 and 3 south of the south slices' bands, 1.08 um clear of
the pins. In each pair the west SRAM faces east and the east one west,
across a pin channel, with their backs 1.08 um from the slices. Each SRAM
is oriented so that its read data pins lie at the end next to the centre
line, and its address, enable and clock pins at the end next to the die
edge.

Along the spine, from south to north, are placed the query store and the
stream input registers in the south channel, between the south pins and
the centre band, distance units 2 and 3 at the south pair's read pins, then the centre band between the two
pairs, which holds the distribution, the query store, the table broadcast,
the result merge and the slice port registers, then distance units 0 and
1 at the north pair's read pins, and last the result output registers, the
AHB-Lite slave and the crossing in the north channel next to the north
pins. The top routes over the slices only on M7, and over the SRAMs on M5
to M7. The stream inputs reach the centre band through the south channel
and over the south pair.

The following table gives the spine's width.

======================================  ==========
Item                                    Width
======================================  ==========
Two codebook SRAMs of 16.72 um          33.44 um
One pin channel                         22.40 um
Keep-out of 1.08 um toward each slice   2.16 um
Spine                                   58.00 um
======================================  ==========

Two SRAMs and the keep-outs need 35.6 um, and the rest of the spine's width
is the channel, which is sized for the spine's own cells. Release 1.2 placed
3,095 um2 of them. The rows of the centre band (about 42.4 x 55.8 um) and
of the two channels (20.2 x 84 um each) hold about 5,770 um2, so those
cells fill about 54% of them. In the release layout the south channel's
rows are filled to 47%, the centre band's to 56% and the north channel's
to 38% (area_1). Each micron of spine costs about 220 um2 of die. Release 1.2 had all four SRAMs north of the centre line, side by side
in a spine of 88.48 um with two 9.72 um channels (design review, R7 and
S6), and its south half held little beyond the stream input registers.

The table build keeps its pipeline. Each distance unit's entry register
feeds the broadcast register at the centre line through the quantizing
shift alone, and the farthest read pin lies 60 to 71 um from it, so the
split of the units between the pairs adds one wire of that length to a
path that starts at a register. The address, enable and write data reach
both pairs from registers in the spine. The write data comes from the
crossing's holding registers in the north channel and travels up to
about 208 um to the south pair. The holding registers are clocked by
``fabric_clk``, so those paths are crossing paths, held to 909 ps by the
constraints' maximum delay (section 7.4).

The die follows from the slice abstract and the spine. The following table
gives its figures in die coordinates for the release layout (run
release_10).

===============================  =====================  =======================================
Figure                           Value                  Derivation
===============================  =====================  =======================================
Width                            325.242 um             2 x 133.596 + 58.0 = 325.192 um, up to 6,023 sites
Height                           218.970 um             2 x 103.41 + 10 = 216.82 um, down to 803 rows, and 1.08 um at the north and south edges
Area                             71,218 um2             locked limit 72,500 um2
Aspect                           1.49:1                 required about 1.5:1
North to south slice             9.92 um                at most 10 um, slices on the M4 tracks
North pair                       132.8 to 216.8 um      north slices' pins + 1.08
South pair                       2.2 to 86.2 um         south slices' pins - 1.08 - 84
===============================  =====================  =======================================

The engine's rows are rounded down, so that the slices and the gap between
them never take more than 10 um. Every slice is moved onto the engine's
M4 tracks, so that its M4 pins lie on them: the south slices start at
1.104 um, and the north slices end one track below the core's top edge.
The gap comes to 9.924 um. The core stops 1.08 um short of the north and south edges, so
that the grid's rails and straps stay clear of the pins there. The slice's
width formula does not count this margin, so the die comes to 1.49:1.

The engine's signal pins are on M3 and M5, two tracks apart (0.072 um on
M3, 0.096 um on M5), because pins on adjacent tracks left spacing faults in
a trial route (engine_place_2). They stand over the pin channels and keep
1 um from the SRAMs' sides, where the SRAMs block M1 to M4. The following
table gives the pin bands, with the spans taken from the engine's abstract
of run release_10.

=====================  ==================  =========================================  =====
Band                   Span (x)            Ports                                      Pins
=====================  ==================  =========================================  =====
South, channel         152.7 to 172.6 um   code and query streams (446), core clock   448
                                           and reset
North, west half       152.4 to 162.6 um   AHB-Lite (98), fabric clock and reset      100
North, east half       162.6 to 172.8 um   result stream (67), scan and test (42)     109
=====================  ==================  =========================================  =====

10.3 Drop budget
----------------

The static IR-drop limit of 3% per rail is split as 1.0% inside the slice and
2.0% in the engine's grid. The slice's share is taken with the slice fed at
its own supply pins, and the engine's with the engine fed at its bumps and
each slice drawing its own measured power. The SRAMs are counted at 2.0 mW
each (128 x 64) and 4.5 mW each (256 x 128). The Babol-PQS integration
notes, section 3.4, give the measured figures of run release_10.

On the earlier grid, with whole M6 straps as the slices' supply pins, the
engine read 3.13% on VDD and 8.47% on VSS (engine_signoff_1).

10.4 Slice grid
---------------

The following table gives the slice's grid.

=======  ===================  =========  =========  =========
Layer    Direction            Width      Spacing    Pitch
=======  ===================  =========  =========  =========
M1, M2   level, on the rows   0.018 um   \-         0.54 um
M5       upright              0.120 um   0.072 um   5.4 um
M6       level                0.288 um   0.096 um   5.4 um
=======  ===================  =========  =========  =========

Each net has one M5 and one M6 strap in every 5.4 um, VDD and VSS side by
side. The banks' level M4 supply pins meet the M5 straps that cross them.

The supply pins are pin sites of 0.544 um cut along the M6 straps, where
the engine's M7 straps land. They stand on a lattice of half-pitch steps
from the slice's vertical centre line, VDD at even and VSS at odd steps, so
the pattern is symmetric about both centre lines and lands in every
orientation. The pitch is a 27th of the distance between the centres of the
west and the east slices in the engine. That distance is the engine's die
width less one slice width, a whole number of 0.054 um sites, so its 27th
lies on the 2 nm grid and its half on the 1 nm grid. The slice computes it
from its own width and the spine's width, which both levels take from one
file of outline figures, as the engine's floorplan does. A site is drawn
only where it lies wholly on its M6 strap, so the sites stay inside the
slice whatever its width. Every site lies on the lattice, so the sites land
in every orientation even where a strap ends short of the lattice's
outermost step. In the release layout (run release_10) the pitch is
7.098 um (191.646 um between the slice columns). VSS has 342 sites in 18
columns, from 8.5 pitches west to 8.5 pitches east of the centre line, and
VDD has 361 sites in 19 columns, from 9 pitches west to 9 pitches east.
Release 1.2 had a pitch of 8.000 um (216.000 um between the columns), with
300 VDD sites and 320 VSS sites. The slice's own drop analysis feeds the
slice at the same sites.

10.5 Engine grid
----------------

The following table gives the engine's grid.

=======  ===================  =========  =========  ============  ====================
Layer    Direction            Width      Spacing    Pitch (net)   Extent
=======  ===================  =========  =========  ============  ====================
M1, M2   level, on the rows   0.018 um   \-         0.54 um       spine
M5       upright              0.120 um   0.072 um   5.4 um        spine
M6       level                0.288 um   0.096 um   5.4 um        spine
M7       upright              0.544 um   a half     slice         whole die
                                         pitch      lattice
M8       level                1.6 um     2.4 um     8.0 um        whole die
M9       upright              1.6 um     2.4 um     8.0 um        whole die, supply pins
=======  ===================  =========  =========  ============  ====================

The M7 straps keep within the 0.64 um width limit of M7 (M7.W.2). Their
pitch is the slices' stack pitch (section 10.4), with VDD on the lattice of
the slice centres and VSS half a pitch from it, so they land on every
slice's pin sites in each orientation. A VSS strap stands ahead of the
first VDD strap wherever half a pitch fits there, which the west slices'
outermost VSS sites need. The flow stops unless every slice pin site meets
its strap. The slices' pin sites and the spine's M6 straps
meet M7 through vias, M7 meets M8 and M8 meets M9, with at most 4 x 4 cuts
at each crossing above M7. M8 and M9 hold no signal. The codebook's level
M4 pins meet the spine's M5 straps.

Flip-chip bumps of 16 um stand on a 43.2 um grid for each rail, centred on
the die. The VSS grid is shifted by half a pitch in x and in y, so the
nearest bumps of the two rails are 30.5 um apart. Each bump feeds every M9
strap of its rail under its pad, at five points 3.2 um apart along the
strap. The integration notes give the pad centres.

The grid of engine_signoff_1 had no M7 straps. Its M8 and M9 straps were
1.6 um wide at 21.6 um for each net, VDD and VSS 1.2 um apart, and stacked
vias from M6 to M9 met the spine's and the slices' M6 straps. The via pads
on M7 took the strap's width and gave 256 markers of M7.W.2. Its bumps stood
on every second M9 strap of each net (Babol-PQS integration notes, section
3.3). Straps of the 2.0 um M8 and M9 maximum gained only about a tenth of the drop
in the layout tool's analysis, and the drop followed the distance from each
slice to the nearest bump of the net (engine_signoff_1).

10.6 Clock trees and slice port budgets
---------------------------------------

The tree builder is asked for at most 30 ps of skew at both levels, with a
BUFx12f root buffer and BUFx4 to BUFx12f in the tree. The clock pins of the
SRAMs' clock gates are taken off while the tree is built, and the net from
each gate to its SRAM is left as synthesis wrote it, so every SRAM clock
pin stays behind its gate. Each gate then gets a leaf buffer of its own at
its clock pin, driven two tree levels above the leaf buffer of its nearest
register on the same clock port (``core_clk``). One level makes up for the
gate's own delay, and the other clocks the SRAM ahead of the registers that
feed it. Sign-off bounds the skew of the port registers at
5% of the period (45.5 ps at 909 ps). The following table gives the
sign-off figures of run release_10, with those of release 2.1 (release_8,
whose slice is that of release_6) in brackets.

==============================  ====================  ====================
Figure                          Slice                 Engine
==============================  ====================  ====================
Latency at SS                   197 ps (187)          296 ps (285)
Latency at FF                   117 ps (110)          182 ps (178)
Skew                            35.9 ps (17.2)        21.3 ps (18.5)
Port register skew              14.6 ps (8.9)         9.6 ps (8.9)
Clock slew at the registers     28.1 ps (26.5)        26.4 ps (27.9)
==============================  ====================  ====================

The slice's skew of 35.9 ps lies over the builder's 30 ps aim, which is
no limit. The shadows' registers are clocked one buffer late on purpose
(section 7.5), and the registers behind a gate with a tree of its own
arrive later than the free ones. The port registers keep 14.6 ps against
the 45.5 ps bound. In release 2.1 the slice read 17.2 ps, and release 1.2
33.6 ps.

The engine balances its trees to the slices. The slices' clock pins are fed
from the port through one buffer, and buffers at the root of the engine's
tree delay it until its registers are clocked no more than 8 ps before the
slices' registers at SS. The reference is the slice pin's arrival plus the
insertion delay that the slice's SS view gives (159.6 ps), 274.1 ps on
placed wires in release_6, where the balance brought the engine's
registers from 217.8 ps to 280.8 ps (release_3: 225.0 to 303.7 ps). The fabric tree is delayed to the core
tree's latency in the same way. That delay was first needed because the
chains of release 2.0 changed clock and both shift clocks had to arrive in
phase (left at 110 ps, the tree missed hold in shift by 253 ps,
engine_clock). Since release 2.1 no chain changes clock, and the delay is
kept because it leaves the fabric port timing and the hand-off views of the
AHB-Lite side as they were, for 11 root buffers. The balance is not
repeated at FF. The flat timing of both levels at FF, with the derates,
covers the ports there for both revisions (35.9 ps of hold into the slices
and 41.2 ps out of them in run release_12, in each revision).

In the slice, hold is repaired with 10 ps in hand at the clock stage and
14 ps on global routes into the SRAMs, whose inputs read up to 14 ps worse
once extracted, and with 0 and 4 ps on every other path, which moves by
under 4 ps. The engine keeps 5 ps at the clock stage and 10 ps on global
routes, because its code inputs read 6.6 ps worse once extracted. Hold is
padded with the kit's delay cells (``HB1xp67`` to ``HB4xp67``), which the
other repairs do not use. The
chains are stitched by place after the first placement and ordered again
by clock leaf after the tree, so that a shift crosses few leaves. The
SRAMs' clock gates hang two tree levels above the leaf of their nearest
register, which clocks the SRAMs ahead of the registers that feed them.

Both ends of every slice port are registered, and the engine's register sits
in the spine next to the slice pins, so the engine's half of a port path
holds only a clock-to-output and the spine wire. The period is therefore
split evenly. The slice's functional constraints leave 455 ps of the 909 ps
outside the slice on every port, counted from the mean clock arrival of the
slice's registers. The slice has the remaining 454 ps, of which 27 ps is
setup uncertainty. The engine's constraints hold no budget for the slice
ports. The engine times those paths through the slice's timing view, so its
register and wire have whatever the slice leaves, at least 455 ps. The
split holds only while both ends of a port are clocked together, which the
balance above ensures. For hold, a data input of the slice changes no
sooner than 15 ps after the mean clock arrival: the engine's register takes
at least 25 ps from clock to output at FF and is clocked within 8 ps of the
slice's registers. The scan inputs and the scan enable come from the
engine's ports through buffers alone and have no such budget.

10.7 Cells as placed
--------------------

The requirements estimate about 23,000 cells a slice and 15,000 of the
top's own, about 107,000 in all. Synthesis gives 22,641 and 15,638. The
layout adds the clock trees, hold cells, setup and slew repair, port
buffers and the scan enable trees, none of which the estimate holds. The
following table gives the planned size from the breakdown of the release
layouts of release 3.0 (release_10), with release 2.1 (release_8) beside
it.

===========================  ==========  ==========  ==========  ==========
Kind                         Slice       Top         Slice 2.1   Top 2.1
===========================  ==========  ==========  ==========  ==========
Synthesized                  22,641      15,638      22,688      15,676
Clock tree                   353         249         297         253
Hold cells                   897         1,273       1,229       917
Setup repair                 917         1,211       856         1,197
Slew and capacitance         237         436         207         406
Scan enable tree             189         237         183         257
Port buffers                 326         607         326         521
Removed by repair            -177        -4          -117        -4
Standard cells               25,383      19,647      25,669      19,223
With the SRAMs and slices    25,391      19,655      25,677      19,231
===========================  ==========  ==========  ==========  ==========

Four slices and the top come to 121,179 cells as placed, 13.3% over the
estimate and 1,871 cells within the 15% that the targets check allows.
The function is neither padded nor cut. The slice's clock tree holds the
eight buffers behind the shadows' gates (section 7.5), which took the
lanes' copies from about 600 hold cells to 13 in the trials of the change,
so the slice has 332 fewer hold cells than in release 2.1. The top has 356
more, mostly on its code, query and AHB-Lite inputs, whose minimum input
delay is 0. Their cause was not traced further; the top's core tree
now arrives at 295.7 ps at SS against 285 ps in release 2.1. No hold cell stands before the slices' inputs (3 in release 2.1,
306 in release 1.2).

10.8 Power
----------

Sign-off measures power on the testbench's workload, the scan of a list at
909 ps, at the typical corner, with the SRAMs at their fixed 2.0 and 4.5 mW
plus their views' pin power. The slice's goal is 45.6 mW and the engine's
212 mW, for both revisions. The following table gives the figures of
release 3.0 (run release_10) against release 2.1 (run release_8). The
energy per vector is the workload's energy over the vectors of its window,
4,096 at the slice and 16,384 at the engine.

===================================  ==============  ==============
Figure                               Release 3.0     Release 2.1
===================================  ==============  ==============
Slice power                          45.21 mW        50.68 mW
ECO slice power                      45.56 mW        50.93 mW
Engine power                         207.59 mW       241.01 mW
ECO engine power                     209.01 mW       242.02 mW
Slice energy per vector              100.7 pJ        112.9 pJ
Engine energy per vector             115.6 pJ        134.2 pJ
Table SRAM clock pins, a slice       19.32 mW        23.67 mW
Codebook SRAM clock pins             0.00 mW         11.84 mW
Slice clock group (sign-off)         1.89 mW         3.06 mW
===================================  ==============  ==============

The table SRAMs are clocked in 82% of the window's cycles, and the
codebook SRAMs in none. In the slice one gate for each enable leaves 115
gates on the free-running clock instead of 435, and the free tree fell
from 148 to 83 buffers. The tables by group and unit are in the power
records of both releases (``runs/power_1.rst``, ``runs/power_2.rst``).

11. Verification
================

The reference model defines every grant of every cycle of a slice for both
pointer rules, every table entry, every distance, the top-k insertion and
the merged result. The slice testbench compares ``trace_`` with the model in
every cycle, checks every result, and measures ``slice_lookups_per_cycle``.
The engine testbench checks results against the model, tests each reset
alone in mid-traffic with an access in the first cycle after it ends, and
measures ``engine_vectors_per_cycle``.
