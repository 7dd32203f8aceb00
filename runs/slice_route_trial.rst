.. ==========================================================================
.. slice_route_trial.rst  Trial route of the turned banks
.. ==========================================================================

=====================================
Slice trial route with turned banks
=====================================

1. Run
======

The placed slice of slice_place_1, with its banks turned (R270 in the south
row, R90 in the north row) so that their pins faced the middle, was given a
clock tree and routed on M2 to M6 with the draft scripts
``flow/pqs_slice/clock.tcl`` and ``flow/pqs_slice/route.tcl``. The aim was to
prove pin access before the engine was built on this outline.

2. Result
=========

Global routing ended without overflow, but detailed routing stopped before
its first pass:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_bank_7.u_sram/rd_out[0] (fakeram7_128x64).
   1104 pins have none (fakeram7_128x64/addr_in[0] E: 4, fakeram7_128x64/addr_in[0] W: 4, ...

1,104 pins are all 138 signal pins of all eight banks.

3. Cause and fix
================

The bank's signal pins are 24 nm squares on M4 along its west edge, inside
an M4 obstruction that covers the whole macro. Upright, each pin is reached
by an M4 wire on its own track. Turned, the pins lie along a level edge,
where no M4 track leaves them and no via fits on them, so the router finds
no access point. The layout tool warned that the turned macros could not be
snapped to the tracks (MPL-0036).

The banks now stand upright in the same two rows: in each row the two west
banks face east and the two east banks face west, so that every pin still
faces the middle of the row. The outer banks' pins face the next bank's back
across a 9.86 um channel, and the two inner banks share a 19.72 um channel.
The north row is mirrored so that the address pins of both rows lie toward
the middle of the slice.

4. Before and after
===================

The following table compares the two floorplans through detailed routing.

==========================  ==============  ====================
Figure                      Turned banks    Upright banks
==========================  ==============  ====================
Pins without access point   1,104           0
Detailed route              stopped         0 violations
check_wiring faults         not reached     0
Placed setup slack          +52.3 ps        +55.3 ps
==========================  ==============  ====================
