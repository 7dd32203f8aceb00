.. ==========================================================================
.. rtl_freeze.rst  RTL freeze of the base revision
.. ==========================================================================

==========
RTL freeze
==========

1. Freeze
=========

The RTL of the base revision is frozen at commit db78d6d. From there on an
RTL change needs a reason from a report, a review or a failing test, written
in its commit message, and the ECO revision changes the RTL only through the
patch in ``eco/``.

2. State at the freeze
======================

The following table gives the checks that stood at the freeze. The function
checks were run by the sign-off command with ``--only
bench,coverage,mutants`` on the RTL of db78d6d; the layout figures are those
of the whole runs named.

==============================  ======================  ======================
Check                           ``pqs_slice``           ``pqs_engine``
==============================  ======================  ======================
Testbench runs                  8 of 8 pass             11 of 11 pass
Line coverage                   100% (333 of 333)       100% (765 of 765)
Branch coverage                 100% (104 of 104)       100% (334 of 334)
Mutants, all modules            30 of 30                28 of 30
Mutants, control logic          18 of 20                19 of 20
Throughput figure               6.527 lookups/cycle     1.633 vectors/cycle
Whole sign-off run              PASS (slice_signoff_2)  FAIL (engine_signoff_1)
==============================  ======================  ======================

Coverage became part of CI at the freeze.

3. Known RTL item
=================

The slices' assertions are disabled only while the slice reset is unknown.
At the engine the slice reset comes from a register, which gate-level
simulation starts at a random known value, so the assertions check the bank
pointers before the first reset and every gate-level run of the engine
fails (pending item ``pqs_engine:gatesim:*`` at the time). The assertions
needed a guard that holds them until a reset has been seen, in a form that
the testbench simulator supports. The synthesized logic is not affected.
The engine's testbench now holds every assertion off until the first rise
of ``core_rst_n`` (commit 93b05ec), and the gate-level runs pass
(release_2).

4. Changes after the freeze
===========================

Release 3.0 changes the frozen RTL for power, with its reason in the power
record of release 2.1 (``runs/power_1.rst``, run release_8). The ECO patch
in ``eco/`` applies to the changed RTL unchanged. The following table lists
each change and its share of the power of release 2.1 that it addresses.

=====================================  ==========================================  ==========================
Change                                 Reason                                      Share of release 2.1
=====================================  ==========================================  ==========================
Clock gate wrapper ``pqs_clock_gate``  one kit clock gate cell, test enable         \-
(new file)                             on its own pin
Table bank wrapper ``pqs_table_ram``   the bank's clock pin took every edge, 18%    23.67 of 50.68 mW a slice
clocked through a gate on its chip     of them in cycles without a read or write    (macro clock pins)
enable, test enable ``scan_en``
Codebook wrapper ``pqs_codebook_ram``  the codebook's clock pins took every edge,   11.84 of the engine's own
clocked through a gate on its chip     with no access during a scan                 38.3 mW (macro clock pins)
enable, test enable ``scan_en``
``pqs_slice`` and ``pqs_engine``       ``scan_en`` reaches the wrappers             \-
connect ``scan_en`` to the wrappers
=====================================  ==========================================  ==========================

The measured gain of each change is in the record of the change
(``runs/power_2.rst``).
