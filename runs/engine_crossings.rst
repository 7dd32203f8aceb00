.. ==========================================================================
.. engine_crossings.rst  Crossing check on the routed engine draft
.. ==========================================================================

==================================
Engine crossings, first full check
==================================

1. Run
======

``signoff run signoff/pqs_engine.toml --only crossings`` on the draft route
of the engine (engine_route_trial), before and after the scan fix of commit
ee66065. It is the first run that judges the sign-off settings' crossing
entries; the early runs leave them out.

2. Findings
===========

The first run passed 5 of 8 items:

.. code-block:: text

   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ahb_slave.write_word[10] (fabric_clk) to scan_out[3] (core_clk)
   fail reset/core_rst_n: core_rst_n to idle_q[0]: stage 1 of 2 (idle_q[0]) must feed one flip-flop of its own clock and nothing else ...
   fail reset/fabric_rst_n: fabric_rst_n to u_ahb_slave.ahb_hrdata[0]: stage 1 of 2 (u_ahb_slave.ahb_hrdata[0]) must feed one flip-flop ...

The scan stitching grouped flops by clock, so chain 3 ended on a fabric
domain flop, whose output port is timed on core_clk in func. Flops of
another clock than the ports' now stand inside their chain, and the second
run passed 6 of 8 items: the synchroniser entries of the handshake and the
qualified held operation and read data pass. The new chain order moved the
engine's placed setup slack from +65.7 to +61.9 ps (clean checkout of commit
de963b9, 17,982 cells, hold +11.0 ps), and its draft route still ends with no
router violation.

The two reset items remain. The test bypass of ``pqs_reset_sync``
(``rst = test_mode ? !rst_n_pin : !stage_2``) is built by synthesis as a
multiplexer with a consensus term, here ``OA222x2`` with inputs
(``!test_mode``, ``!pin``), (``test_mode``, ``stage_2`` output) and
(``!pin``, ``stage_2`` output). With ``test_mode`` held at 0 the output no
longer depends on the pin, but the consensus term still joins the pin to the
internal reset, so the check sees the raw pin at every register of the
domain. Building the module apart gave the same form, and so did barring
the AO222, OA222, AO22 and OA22 cells (two OA21 with the same consensus).

3. Proposed fix
===============

The bypass needs a form in which ``test_mode`` = 0 cuts the pin off in
every gate, such as a kit multiplexer cell instantiated in the wrapper and
kept from optimization, or the bypass moved behind the second flop as an OR
of ``test_mode & !rst_n_pin`` into a kept gate. Both change the RTL of the
wrapper, which this flow does not touch.

4. Not checked
==============

The shift mode was not searched by the check (it only shifts chains). The
run rests on the draft route of the engine.
