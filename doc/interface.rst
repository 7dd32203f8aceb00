.. ==========================================================================
.. interface.rst  Babol-PQS ports, registers and transfer rules
.. ==========================================================================

=================================
Babol-PQS interface specification
=================================

1. Engine ports
===============

Every port of ``pqs_engine`` is registered at the boundary: an input pin
reaches only registers of the engine, through logic that fits its port
budget, and an output pin is driven by a register, gated only by the
synchronized reset. No path runs from an input pin to an output pin. A ready
register may take its stream's TVALID and TLAST, and an output register may
load on its stream's TREADY. So the ready that follows a TLAST beat is already low,
and an output entry moves on in the cycle after its transfer. The following
table lists the ports. Edges refer to the die.

=================  ===  =====  ======  ==========  =============================================
Port               Dir  Width  Edge    Clock       Use
=================  ===  =====  ======  ==========  =============================================
core_clk           in   1      south               core clock, 1.1 GHz
core_rst_n         in   1      south   core_clk    core reset, active low
code_tdata         in   256    south   core_clk    two vectors of 16 codes
code_tkeep         in   32     south   core_clk    vectors present (section 2.2)
code_tuser         in   24     south   core_clk    ID of the low vector
code_tlast         in   1      south   core_clk    last beat of the list
code_tvalid        in   1      south   core_clk
code_tready        out  1      south   core_clk
query_tdata        in   128    south   core_clk    16 query dimensions
query_tlast        in   1      south   core_clk    last beat of the query
query_tvalid       in   1      south   core_clk
query_tready       out  1      south   core_clk
result_tdata       out  64     north   core_clk    one result entry (section 2.4)
result_tlast       out  1      north   core_clk    last entry of the result
result_tvalid      out  1      north   core_clk
result_tready      in   1      north   core_clk
fabric_clk         in   1      north               AHB-Lite clock, 500 MHz
fabric_rst_n       in   1      north   fabric_clk  AHB-Lite reset, active low
ahb_hsel           in   1      north   fabric_clk
ahb_haddr          in   16     north   fabric_clk
ahb_htrans         in   2      north   fabric_clk
ahb_hwrite         in   1      north   fabric_clk
ahb_hsize          in   3      north   fabric_clk
ahb_hburst         in   3      north   fabric_clk  not used
ahb_hprot          in   4      north   fabric_clk  not used
ahb_hmastlock      in   1      north   fabric_clk  not used
ahb_hwdata         in   32     north   fabric_clk
ahb_hready         in   1      north   fabric_clk
ahb_hreadyout      out  1      north   fabric_clk
ahb_hresp          out  1      north   fabric_clk
ahb_hrdata         out  32     north   fabric_clk
scan_en            in   1      north               scan shift enable
test_mode          in   1      north               bypasses the reset synchronizers
scan_in            in   20     north               chains: [3:0] engine, 4+4i+j slice i chain j
scan_out           out  20     north               as scan_in
=================  ===  =====  ======  ==========  =============================================

``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are accepted and have no
effect. In functional use ``scan_en`` and ``test_mode`` are held low. Bit 3 of
``scan_in`` and ``scan_out`` carries the chain of the ``fabric_clk`` flops,
and every other bit a chain of ``core_clk`` flops.

2. Streams
==========

All three streams follow AXI4-Stream: a transfer happens in a cycle in which
TVALID and TREADY are both high at the rising edge of ``core_clk``. The
engine never lowers ``result_tvalid`` or changes ``result_tdata`` before the
transfer, except when the core reset asserts inside the engine. The rest of a
result abandoned by a reset is never sent.

2.1 Query stream
----------------

``query_tready`` is high in the IDLE and QUERY states of the sequencer
(specification, section 1.2) and low otherwise. A query is four beats.
Beat n carries dimensions 16n to 16n+15, dimension d in bits
8(d mod 16)+7 : 8(d mod 16), as signed 8-bit values.

=========================================  ================================
Case                                       Outcome
=========================================  ================================
``query_tlast`` on beat 3                  normal query
``query_tlast`` on beat 0, 1 or 2          missing dimensions are 0, QUERY_SHORT set
no ``query_tlast`` on beat 3               beats are dropped up to ``query_tlast``, QUERY_LONG set
=========================================  ================================

After ``query_tlast`` the sequencer builds the table. ``query_tready`` stays
low until the result of that query has been sent in full.

2.2 Code stream
---------------

``code_tready`` can be high only in the SCAN state. Each beat carries two
vectors: the low one in bits 127:0 with ID ``code_tuser``, the high one in
bits 255:128 with ID ``code_tuser`` + 1 modulo 2^24. Code s of a vector is in
bits 8s+7 : 8s of its half.

==========================  ================================================
``code_tkeep``              Vectors taken
==========================  ================================================
``0xFFFFFFFF``              low and high
``0x0000FFFF``              low only
``0x00000000`` with tlast   none; the list ends (alone, an empty list)
any other value             low only, CODE_KEEP set
==========================  ================================================

Every list is ended by a beat with ``code_tlast``. IDs are not checked for
order or uniqueness. A list may hold any number of vectors.

2.3 Result stream
-----------------

After the list has been scanned the engine sends min(32, N) entries for a
list of N vectors, ascending by distance, and sets ``result_tlast`` on the
last. With N = 0 it sends one beat with ``result_tlast`` and the EMPTY flag.
``result_tready`` may be held low for any time. The next query is not taken
before the last result beat has been transferred.

2.4 Result entry
----------------

The following table gives the fields of ``result_tdata``.

=======  ========  =========================================================
Bits     Field     Meaning
=======  ========  =========================================================
19:0     DISTANCE  sum of the vector's 16 table entries, 0 in the EMPTY beat
43:20    ID        vector ID, 0 in the EMPTY beat
44       EMPTY     1 only in the single beat that answers an empty list
63:45    \-        0
=======  ========  =========================================================

The set of DISTANCE values is fixed by the codes, the query, the codebook and
SHIFT. Among entries of equal distance the order of the IDs is free, and so
is which of several vectors of equal distance at the 32nd place is sent.

3. AHB-Lite slave
=================

3.1 Transfers
-------------

The slave follows AMBA AHB-Lite. An address phase is taken when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high. IDLE and BUSY transfers get a
zero-wait OKAY response. Every access that is taken completes in the data
phase with OKAY, or with the two-cycle ERROR response (HREADYOUT low and
HRESP high, then HREADYOUT high and HRESP high). Wait states are inserted
while the operation crosses to the core domain. Reads of unmapped bits
return 0.

An access gets ERROR, with no effect, when

- its address is not mapped (section 4), or
- ``ahb_hsize`` is not 2 (32 bits) or ``ahb_haddr[1:0]`` is not 0, or
- the core's ready level is low (specification, section 7.4), whatever the
  access, or
- it is a codebook write that names another line than the open one, or one
  that takes the report of a lost line (section 3.2).

3.2 Codebook writes
-------------------

The SRAMs have no write mask, so the slave collects the four 32-bit words of
one 128-bit codebook line before it writes the line. It keeps one open line:
its address (SRAM and centroid), four word valid bits and 128 bits of data.

================================================  ===========================
Write                                             Outcome
================================================  ===========================
to a word, no line open                           opens the line, word valid
to a word of the open line                        word stored, valid (again)
the fourth valid word of the open line            line written, line closed
to a word of another line while a line is open    ERROR, open line cleared
codebook write of another size than 32 bits       ERROR, open line cleared
================================================  ===========================

The words may come in any order, and a word written twice keeps the later
value. A word that does not complete the line stays in the slave and ends
with OKAY after one wait state. The write that completes the line starts a
crossing request at the third rising edge of ``fabric_clk`` after its
address phase, or as soon as an earlier request has been acknowledged and
withdrawn. An ERROR of a register access does not disturb the open line. The
data phase of the write that completes the line ends only when the line has
been written to the SRAM. Either reset clears the open line, and so does a
low core ready level. When a low ready level clears a line that held at
least one valid word, the next codebook write gets ERROR and has no effect,
so that software learns that the line was lost. This is the next codebook
write taken after the line was cleared, even one that gets ERROR for another
reason as well. A fabric reset clears the report. Reads and register
accesses do not disturb the open line.

3.3 Codebook reads
------------------

A codebook read returns the 32-bit word of the SRAM line, not the open line.
A read of a word whose line is open returns the SRAM contents, which do not
yet hold the open line's words.

3.4 Accesses during a table build
---------------------------------

Codebook line writes (the word that completes a line), codebook reads and
writes to CONTROL are held in wait states from the query's first beat until
the end of its table build. Words that only fill the open line are not held.
A build always uses the codebook and SHIFT as they were before its first
beat. Reads of CONTROL, ERROR and STATUS and writes to ERROR and STATUS are
not held.

4. Register and memory map
==========================

The following table gives the address map. Offsets are byte addresses on
``ahb_haddr``.

================  =========  ==============================================
Address           Name       Contents
================  =========  ==============================================
0x0000 - 0x3FFF   CODEBOOK   codebook SRAMs (section 4.1)
0x4000 - 0x7FFF   \-         not mapped
0x8000            CONTROL    SHIFT
0x8004            ERROR      sticky error bits, write 1 to clear
0x8008            STATUS     sequencer state
0x800C - 0xFFFF   \-         not mapped
================  =========  ==============================================

4.1 CODEBOOK
------------

Address bits [13:12] select SRAM k, [11:4] the centroid c, and [3:2] the word
j. Word j of centroid c of SRAM k holds centroid c of subspace 4k+j, with
dimension i in byte i.

4.2 CONTROL (0x8000)
--------------------

===== ====== ===== ====== ==================================================
Bits  Field  Type  Reset  Meaning
===== ====== ===== ====== ==================================================
1:0   SHIFT  RW    2      table entry = min(distance >> SHIFT, 65535)
31:2  \-     RO    0
===== ====== ===== ====== ==================================================

4.3 ERROR (0x8004)
------------------

===== =========== ===== ====== ============================================
Bits  Field       Type  Reset  Set when
===== =========== ===== ====== ============================================
0     CODE_KEEP   W1C   0      a code beat has an illegal ``code_tkeep``
1     QUERY_SHORT W1C   0      a query ends before its fourth beat
2     QUERY_LONG  W1C   0      a query has more than four beats
31:3  \-          RO    0
===== =========== ===== ====== ============================================

A bit that is set and cleared in the same cycle stays set.

4.4 STATUS (0x8008)
-------------------

===== ======= ===== ====== =================================================
Bits  Field   Type  Reset  Meaning
===== ======= ===== ====== =================================================
2:0   STATE   RO    0      0 IDLE, 1 QUERY, 2 BUILD, 3 SCAN, 4 DRAIN, 5 MERGE
31:3  \-      RO    0
===== ======= ===== ====== =================================================

A write to STATUS, or to a read-only field, has no effect and ends with OKAY.

5. Resets
=========

The following table gives the state of each port while a reset is asserted
inside the engine (specification, section 7.2 gives the latency from the pin).

==================================  ==========================  ==========================
Port                                ``core_rst_n`` asserted     ``fabric_rst_n`` asserted
==================================  ==========================  ==========================
``code_tready``                     0                           unchanged
``query_tready``                    0                           unchanged
``result_tvalid``                   0                           unchanged
``ahb_hreadyout``, ``ahb_hresp``    ERROR for core accesses     1, OKAY
==================================  ==========================  ==========================

After ``core_rst_n`` alone the engine is in IDLE and takes a query in the
first cycle after the internal reset ends. It keeps nothing of a query or
list that the reset cut, so both sources start afresh after the reset. After
``fabric_rst_n`` alone the slave takes an address phase in the first cycle
after the internal reset ends. Such an access waits, if needed, until a
request raised before the reset has completed.

6. Slice ports
==============

The slice ``pqs_slice`` is hardened once and placed four times. Its ports are
all on ``core_clk`` and all registered inside the slice in the same sense as
the engine's (section 1). The following table lists them.

=============  ===  =====  ==================================================
Port           Dir  Width  Use
=============  ===  =====  ==================================================
core_clk       in   1      clock
core_rst       in   1      synchronous reset, active high
tbl_valid      in   1      table word write
tbl_bank       in   3      bank
tbl_addr       in   7      word {s[1:0], c[7:3]}
tbl_data       in   64     four entries, slot k in bits 16k+15 : 16k
vec_valid      in   1      vector link
vec_ready      out  1
vec_codes      in   128    code s in bits 8s+7 : 8s
vec_id         in   24     vector ID
ctl_start      in   1      one-cycle pulse: clear the list, start a query
ctl_end        in   1      one-cycle pulse, after the list's last vector transfer
ctl_idle       out  1      all work since ``ctl_start`` done (specification, section 4.7)
res_valid      out  1      list read-out
res_ready      in   1
res_dist       out  20
res_id         out  24
res_last       out  1
res_count      out  6      entries in the list (0 to 32), valid while ``ctl_idle``
trace_valid    out  8      bank b granted a lane in the previous cycle
trace_lane     out  24     lane granted by bank b, in bits 3b+2 : 3b
scan_en        in   1      scan shift enable, test enable of the clock gates
scan_in        in   4      chain inputs
scan_out       out  4      chain outputs
=============  ===  =====  ==================================================

``ctl_start`` and ``ctl_end`` never come in the same cycle. ``tbl_valid`` is
high only between ``ctl_start`` and the list's first vector transfer, and
``ctl_end`` follows the last vector transfer by at least one cycle.
``trace_`` is left unconnected at the top.
