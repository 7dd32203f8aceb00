.. ==========================================================================
.. scan_skew_1.rst  Chains of one clock and 2 ns of shift clock skew
.. ==========================================================================

================================================
Chains of one clock and 2 ns of shift clock skew
================================================

1. Cause
========

The engine's four own chains of release 2.0 held its 3,948 ``core_clk``
and 379 ``fabric_clk`` scan flops together. Stitching grouped the flops by
clock, but the later order by clock leaf moved fabric leaf groups between
core ones, so the chains changed clock 12 times, six times in each
direction. Nothing but the clock tree separated the two sides of each
change, and in ``shift`` ``fabric_clk`` could lag ``core_clk`` by at most
11 ps at the pins (integration notes of release 2.0, section 4). On the
chip the two shift clocks come through separate trees and test clock
multiplexers, and the target is 2 ns in either direction.

2. Constraint
=============

The shift constraints now add 2 ns to the uncertainty between the two
clocks, setup and hold, in both directions (2,027 and 2,008 ps with the
specification's uncertainty). Paths between the domains that end at a D
pin, the synchronizers' first stages and the codebook SRAMs' write data
carry nothing in ``shift`` and keep a bound of one shift period with no
hold check, each exception with its reason beside it. Chain 3's ports are
timed against ``fabric_clk`` in both modes.

The same constraints were run once on release 2.0's layout, the release_7
build, with ``signoff run signoff/pqs_engine.toml --only timing`` (with
the codebook exception then naming every SRAM input, which changes none
of the failing paths). Sign-off's slack check failed at every corner, at
the 12 chain steps that change clock, at ``scan_in[3]`` into a core flop
and at ``scan_out[3]`` behind a core flop:

.. code-block:: text

   FAIL  slack        30 of 36 items passed, 325 s
         fail hold/shift/SS: -1.9679 ns (at least 0), u_distance_1.rest_fields[46]$_DFFE_PP_/QN to u_ahb_slave.data_size[1]$_DFFE_PP_/SI; 13 of 9758 endpoints miss, by 24.81 ns in all
         fail output_hold/shift/SS: -1.8791 ns (at least 0), u_crossing_core.read_data[3]$_DFFE_PP_/QN to scan_out[3]; 1 of 103 endpoints miss, by 1.879 ns in all
         fail hold/shift/FF: -1.9872 ns (at least 0), u_distance_1.rest_fields[46]$_DFFE_PP_/QN to u_ahb_slave.data_size[1]$_DFFE_PP_/SI; 13 of 9758 endpoints miss, by 25.48 ns in all
         fail output_hold/shift/FF: -1.9392 ns (at least 0), u_crossing_core.read_data[3]$_DFFE_PP_/QN to scan_out[3]; 1 of 103 endpoints miss, by 1.939 ns in all

The first path of sign-off's hold report at FF enters chain 3 at
``scan_in[3]``, now timed against ``fabric_clk``, whose first flop in
release 2.0 is a core flop:

.. code-block:: text

   Startpoint: scan_in[3] (input port clocked by fabric_clk)
   Endpoint: u_merge.buffer_dist[73]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
                                 0.2164   data arrival time
        0.1806 ^ u_merge.buffer_dist[73]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        2.0080    2.1886   inter-clock uncertainty
                                 2.1946   data required time
                                -1.9783   slack (VIOLATED)

The scan shift check failed on release 2.0's routed netlists in the same
way, with ``fabric_clk`` 2 ns late and 2 ns early (the other 19 chains
shifted without error):

.. code-block:: text

   SCAN fabric_clk lags core_clk by 2.000 ns
   SCAN chain  3  length  1082  inversions  1082  checked  256  errors  116
   SCAN fabric_clk lags core_clk by -2.000 ns
   SCAN chain  3  length  1082  inversions  1082  checked  256  errors  116

3. Fix
======

The fabric flops form chain 3 alone, and chains 0 to 2 share the core
flops. Stitching takes a clock for each chain and shares out the flops of
each clock over that clock's chains, and the order by clock leaf works
within a chain, so no chain changes clock. A lockup latch at each change
was the other choice. The longest chains are the slices' 1,776 flops, so
the short chain 3 costs no test time, and the engine needs no latch cell,
no latch timing and no test port. The fabric tree's delay to the core
tree's latency, which release 2.0 needed for its chains, is kept (11 root
buffers), so that the fabric port timing and the AHB-Lite side of the
timing views stay as they were.

The scan shift check now shifts every chain three times: with the clocks
in phase, with ``fabric_clk`` 2 ns late and with it 2 ns early. Its inputs
change on the tester clock's falling edge and its outputs are strobed 1 ns
before the tester clock's rising edge, ahead of both shift clocks.

The design review of the change (design review, section 7) found that
``scan_en`` is never timed, because case analysis holds it in both modes,
and that a capture with both clocks pulsed together is a race across the
domains. The integration notes (section 6) now give the test program a
window for ``scan_en`` and the rule for capture. The scan enable trees were
measured with sta on the layout of release_8 at SS, with the shift
constraints and ``scan_en`` left free. The engine's tree reaches its own
flops and clock gates 0.02 to 0.61 ns after the pin and the slices'
``scan_en`` pins 0.23 to 0.38 ns after it, and each slice's tree adds 0.04
to 0.61 ns, so every flop sees the change 0.02 to 0.99 ns after the pin.

4. Results
==========

The change was judged on a working build and then made in run release_8
(commit 0866894, ``runs/release_8.rst``), from which every figure below
comes. The following table compares the two releases.

=================================  ========================  ================================
Item                               Release 2.0 (release_7)   Release 2.1 (release_8)
=================================  ========================  ================================
Engine chains (clock, flops)       4 mixed, 1,081 to 1,082   3 core of 1,316, 1 fabric of 379
Clock changes along the chains     12                        0
Shift hold at FF, new constraints  -1.987 ns                 +6.1 ps
Scan shift at 2 ns either way      chain 3, 116 errors       0 errors in 24 chains
Engine sign-off, both revisions    PASS (old constraints)    PASS
Top's hold cells                   1,965                     917
=================================  ========================  ================================

Sign-off's timing of the engine in ``shift`` passed at SS, TT and FF in
run release_8, with the worst hold at FF (+6.1 ps) on a code stream input
as in ``func``. The shift paths that sign-off times between the two clocks
are the bounded D-pin paths alone, whose worst setup slack is 9.29 ns at
SS against the one-period bound. No hold path joins the two clocks. The
project's flat timing in ``shift`` read the same constraints and passed
(hold +9.4 ps at FF, setup +4,492 ps at SS). The hand-off check read the
resolved shift constraints without a warning at every level.

The first working build's hand-off check failed once: the codebook
exception named every SRAM input, and sta warned that the SRAMs' clock
pins are no endpoint. The exception now names the write data pins alone.

Not done: no capture mode is timed, because the specification gives the
two modes ``func`` and ``shift`` (design review, T1 and T2). The rule for
``scan_en`` rests on the sta figures above, not on a timed check.
