.. ==========================================================================
.. design_review.rst  Findings of the plan reviews and their cover
.. ==========================================================================

=======================
Babol-PQS design review
=======================

1. Scope
========

The plan was reviewed before any design work, independently of its writing
and from the requirements and the plan alone. Each finding below was shown
with a failing case. The first round gave R1 to R16 and the second
round C1 to C5. The changes that the specification makes to the plan were
reviewed in the same way, and gave S1 onwards, and the rework of the grid,
the hold repair and the slice's port budgets gave L1 onwards. The area
recovery of release 2.0, which splits the codebook into two pairs and
narrows the spine, gave A1 onwards, and the chains of one clock each of
release 2.1 gave T1 onwards. The cover
column names the testbench run (``slice:NAME`` or ``engine:NAME``, the
``+test=`` plusarg) or the layout run that covers the finding.

2. First round
==============

The following table lists the first round's findings.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 32 22

   * - Ref
     - Severity
     - Failing case
     - Fix
     - Cover
   * - R1
     - serious
     - Reloading a lane whole after its last grant lets stage 3 pick the next vector's subspace, and the sum is reported under the next vector's ID.
     - Counts and flags load from the shadow in the last grant's cycle, codes and mask one cycle later, and the ID is copied at the last grant.
     - slice:back_to_back, slice:workload
   * - R2
     - serious
     - A reset of one side of the crossing writes zeros to line 0, or ends a write with OKAY without performing it.
     - Holding registers without reset, loaded only with request and acknowledge low. A raised request is held until acknowledged. The core holds its ready level low after its reset until the request is low.
     - engine:fabric_reset, engine:core_reset, engine:both_resets
   * - R3
     - serious
     - Stream ports take beats while the core reset is asserted, and the beats are dropped.
     - Synchronizer flops are not scan flops, and the synchronized reset gates the port readies directly.
     - engine:core_reset
   * - R4
     - serious
     - A slice with no vectors hangs the merge, and an empty list cannot be expressed.
     - Entry count valid while idle, empty lists skipped by the merge, an empty list answered by one beat with the empty flag.
     - engine:lists
   * - R5
     - serious
     - A WRAP4 burst, an interrupted line or a byte write leaves stale or shifted codebook words.
     - A valid bit per word of one open line, written when all four are valid. ERROR and clear on a non-word write or a write to another line.
     - engine:collector
   * - R6
     - serious
     - A codebook or SHIFT write during a build mixes old and new values in one table.
     - Such writes are held in wait states from the query's first beat to the end of the build.
     - engine:build_hold
   * - R7
     - serious
     - At 1.5:1 the spine is too narrow for four codebook macros placed two by two.
     - The planned back-to-back pairs and spine of about 75 um were replaced. The macros are placed in two pairs that face each other across 9.72 um pin channels, backs toward the slices (S6), north of the north slices' pin band. The distance units are placed in the channels and 1.08 um is kept toward each slice, so the spine was built 88.48 um wide (4 x 16.72 + 2 x 9.72 + 2 x 1.08 um). The slice and the die were derived from it (specification, section 10). Release 2.0 places one facing pair on each side of the slices' pin bands in a 58.0 um spine (section 6).
     - floorplan check in CI, first placement run (engine_place_1)
   * - R8
     - serious
     - The loop budget omits the lane swap and the clock-gate enable setup.
     - The loop ends at the lane state, the one-code-left flag is registered, and loop registers hold through a 2:1 select and are not gated.
     - placed timing of the loop endpoints, per run
   * - R9
     - minor
     - With fewer than eight lanes, bank pointers that start at b name lanes that do not exist.
     - Bank pointers start at b mod LANES.
     - slice bench at LANES 6 (make test-lanes)
   * - R10
     - minor
     - A two-entry intake queue does not cover the link's round trip.
     - Four-entry intake queue.
     - slice:workload figure
   * - R11
     - minor
     - The planned area per cell is below what the scan flops need.
     - 0.16 um2 per cell until synthesis, then the measured area.
     - first synthesis, run records
   * - R12
     - minor
     - Registered read-out handshakes give the merge one entry every two or three cycles.
     - Three-entry prefetch buffer per slice.
     - engine:lists (beat spacing)
   * - R13
     - minor
     - Equal lane and bank pointers may be merged by synthesis, leaving the ECO no pointer.
     - Pointer registers kept by name, and the 64 bank pointer flops counted in CI.
     - floorplan and scan check in CI
   * - R14
     - minor
     - SRAM inputs need about 50 ps of hold at FF, which is not in the cell budget.
     - Hold buffers budgeted, table write data registered at the pin corner.
     - hold at FF in the first routed run
   * - R15
     - minor
     - A new list's codes enter the slices before the previous lists have been read.
     - A list is cleared only at the next query's start, and the next query is taken only after the result has been sent.
     - engine:backpressure
   * - R16
     - minor
     - A query with the wrong beat count or an illegal code_tkeep has no defined outcome.
     - Pad or drop, low half only, sticky error bits readable over AHB-Lite.
     - engine:errors

3. Second round
===============

The following table lists the second round's cases, each worked from the plan
and checked against the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 32 22

   * - Ref
     - Severity
     - Failing case
     - Fix
     - Cover
   * - C1
     - serious
     - An asynchronously asserted reset changes inside the setup window of the registers that take it as data, so a codebook write can go to a half-reset address and a ready can fall mid-cycle.
     - Each reset pin is sampled as data by two plain flops, so assertion is synchronous too (specification, section 7.2).
     - engine:core_reset
   * - C2
     - serious
     - A request flop that powers up at 1, or both resets during a pending request, leave the crossing waiting forever.
     - The request is cleared while the synchronized ready level is low, and that synchronizer is not reset by the fabric reset.
     - engine:both_resets
   * - C3
     - serious
     - A query sent during a long scan rebuilds the table under the list that is being scanned.
     - Queries are taken only in IDLE and QUERY.
     - engine:backpressure
   * - C4
     - serious
     - Slices that drain during a pause in the code stream look idle before the last vectors arrive, and the merge starts early.
     - ctl_idle falls at ctl_start and rises only after ctl_end and all work are done.
     - engine:lists (paused stream)
   * - C5
     - serious
     - A codebook read during a build replaces the SRAM output that a distance unit still uses.
     - Codebook reads are held like writes.
     - engine:build_hold

4. Review of the specification
==============================

The specification's changes to the plan (synchronous reset assertion, the
crossing's request clear, the query and idle rules, held codebook reads, the
intake rules) were reviewed in the same way, from the requirements, the plan
and the specification alone. The cases were worked in small cycle models of
the allocator, the intake and the crossing. The following table lists the
faults shown and the fixes made in the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 32 22

   * - Ref
     - Severity
     - Failing case
     - Fix
     - Cover
   * - S1
     - serious
     - A core reset while the fabric raises a request: the fabric withdraws it with ERROR when it sees the low ready level, but the core has already re-armed, performs it and acknowledges, and the next access ends OKAY with the old read data (1,269 of 12,000 phase and length cases in a cycle model).
     - The core's ready level stays low for at least 16 cycles after its reset and rises only once an echo of it from the fabric side is low, so every withdrawn request has been seen as withdrawn (specification, section 7.4).
     - engine:core_reset (every access within 16 cycles of a core reset's release ends in ERROR; reads swept across short core resets; the echo exercised with a slow fabric clock). The read sweep did not fail on the RTL before the fix either, so the fault is covered by the ready rule, not by a stale read seen at the port.
   * - S2
     - serious
     - A core reset between the third and fourth word of a codebook line clears the open line, and the fourth write opens a new line with OKAY, so a line is lost with four OKAY responses.
     - After a low ready level has cleared an open line, the next codebook write gets ERROR (interface specification, section 3.2).
     - engine:core_reset (line interrupted by a core reset)
   * - S3
     - serious
     - Ports registered at the boundary cannot lower a ready in the cycle after a TLAST beat, and an output register cannot move on in the cycle after its transfer, so the next query's first beat is taken during a build or a result entry is repeated.
     - Registered at the boundary is defined as no pin-to-pin path and registered outputs, with input logic held to the port budget. A ready register may take TVALID and TLAST, and an output register may load on TREADY (interface specification, section 1).
     - engine:backpressure, engine:lists, slice:small_lists
   * - S4
     - minor
     - Both throughput figures depend on the list length. Lists of about 1,000 vectors miss 6.4 and 1.6 with an exact implementation.
     - Workload lengths fixed at 4,096 vectors for the slice and 8,192 for the engine (specification, section 9).
     - slice:workload, engine:workload
   * - S5
     - minor
     - With LANES = 8 all pointer flops are copies of one ring, and synthesis may merge them, leaving the ECO without bank pointers.
     - Bank pointer flops kept by name, and CI counts 8 x LANES of them in the netlist.
     - floorplan and scan check in CI
   * - S6
     - minor
     - Back-to-back codebook pairs put two SRAMs' pin edges about 4 um from the north slices' pins.
     - The pairs face each other across shared pin channels, backs toward the slices, and the top routes over the SRAMs on M5 to M7.
     - engine floorplan and first placement run
   * - S7
     - minor
     - Interface section 2 said result_tvalid is never lowered before a transfer, but a core reset lowers it.
     - The reset is stated as the exception, and an abandoned result is never resumed.
     - engine:core_reset

The following cases were worked as well and held: the
minimum reset pulse against the fabric sampling, the power-up request clear,
the idle rule against stale idle levels for empty, one-vector and odd lists,
the held codebook reads, the two-step lane load, the completion wait
(at most LANES - 1 cycles), the 20-bit sum, the ECO rule's rate (6.52 to 6.61
lookups per cycle), the sizes and pin counts, and LANES = 6 and 7.

5. Review of the layout rework
==============================

The rework of the grid, the hold repair and the slice's port budgets
(specification, sections 10.4 to 10.6) was reviewed in the same way, from
the requirements and the specification alone, with the cases worked by
hand and in a small sheet model of the bump pattern. The following table
lists the faults shown and what was done.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 32 22

   * - Ref
     - Severity
     - Failing case
     - Fix
     - Cover
   * - L1
     - serious
     - The 15 ps hold budget at the slice's data inputs, worked at FF with FF delays taken as 0.55 of SS, 5% derates on the unshared clock paths and the 8 ps balance bound, leaves 3.6 ps; the plan gave latencies at SS alone and named two different slice latencies (199 ps and 221.2 ps).
     - No change to the budget: the interface is timed flat at FF with the derates and both netlists, where it keeps 33.3 ps of hold into the slices and 52.9 ps out of them. The specification now gives the FF figures and names the slice view's insertion delay as the balance's reference.
     - flat-timing in release_1 (func and shift, SS and FF)
   * - L2
     - serious
     - With 43.2 um per rail and the grid centred, the die's corners stand up to 59 um from the nearest VDD bump on the outline of the plan's table, four times the VSS worst case in an isotropic sheet model.
     - No change: the pattern, centred on the built die, leaves at most 36 um to a VDD bump and 47 um to a VSS bump from a corner, and sign-off's drop stays within the 2.0% share on both rails. The integration notes give the pattern.
     - ir in release_1
   * - L3
     - minor
     - The lattice has no rule for its outermost sites: for a slice 3.8 um narrower a site would cross the slice's edge.
     - No fault in the flow: a site is drawn only where it lies wholly on its M6 strap, and the straps span the core, which is centred, so the sites stay inside and symmetric. The specification now says so.
     - power stage of the slice; pin sites checked at the engine (630 of 630)
   * - L4
     - minor
     - 43.2 um is not a multiple of the 8.0 um M9 pitch, so one bump column in five has one strap of its rail under its pad where the others have two.
     - No change: the drop is within the share with the pattern as it is. A 40.0 um pitch per rail would place every bump between two straps of its rail.
     - ir in release_1
   * - L5
     - minor
     - The chains mix core_clk and fabric_clk flops with no lockup latch, so shift relies on the tester launching both clocks in phase; a 10 ps skew between the two tester channels would break the fabric-to-core steps.
     - Fixed in release 2.1: the fabric flops form chain 3 alone, so no chain changes clock, and the shift constraints carry 2 ns between the two clocks (section 7, T1 to T5).
     - check-scan at 0 and plus and minus 2 ns; slack in shift at SS and FF in release_8

The following cases were worked as well and held: the lattice arithmetic
on the 2 nm grid for any whole-site slice width, all four orientations,
strap widths against M7.W.2 and the M8 and M9 maximum, the 4 x 4 cut
arrays, the pads inside the die, the 1.0% plus 2.0% split, the 455 and
454 ps setup split with the engine's own derates, the result stream's
410 ps budget after the balance, the slices' chains running port to port,
the SRAM leaf buffers, the hold margins by endpoint class, and the ECO
revision against the new budgets.

6. Review of the area recovery
==============================

The floorplan of release 2.0 (specification, sections 10.1 and 10.2), with
one codebook pair on each side of the slices' pin bands, a 58.0 um spine
and a 16.2 um slice pin band, was reviewed in the same way, from the
requirements, the architecture plan and the specification alone. The
following table lists the faults shown and what was done. Every fault was
in the specification's text; the flow already did what the fix asks.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 32 22

   * - Ref
     - Severity
     - Failing case
     - Fix
     - Cover
   * - A1
     - serious
     - The slice grid section still derived the supply pin pitch from the 88.48 um spine (8.254 um), while the engine's M7 straps follow the 58.0 um spine (7.126 um), so 26 of 31 site columns would miss their straps.
     - No change to the flow, which takes the spine's width for both levels from one file of outline figures. The specification now says so and gives the 7.126 um pitch and the sites of the release layout.
     - power stage of the engine (684 of 684 sites on a strap in each slice); ir in the release run
   * - A2
     - minor
     - The drop, clock and cell figures of sections 10.3 to 10.7 were those of the 343.494 um die. The 121,998 cells of release 1.2 left 1,052 cells below the 15% window of the targets check, which a 1% growth of the slice would use up.
     - The figures were measured again on the new layout and replaced, each with its run. The cell count was taken first, at placement and routing.
     - check_targets in the release run
   * - A3
     - minor
     - The pin band table and two figures of the slice outline table were left empty.
     - Filled from the abstracts of the new layout.
     - floorplan check in CI (pin sides)
   * - A4
     - minor
     - Section 10.1 said that the floorplan rounds rows up; the engine rounds down (807 rows for 217.90 um), and rounding up would give a 10.21 um gap between the slices. The one-track shift of the north slices had no stated reason.
     - The specification states that the engine rounds down to keep the gap within 10 um, and why the north slices sit one M4 track low.
     - floorplan check in CI (gap 9.95 um)
   * - A5
     - minor
     - The north SRAMs' clock pins now lie beside the AHB-Lite slave and the crossing, and the leaf rule named the nearest register of any clock.
     - No change to the flow, which picks only registers that the SRAM's own clock port drives. The specification now names ``core_clk``.
     - clock stage log (all four SRAMs on ``core_clk`` leaves)
   * - A6
     - minor
     - The farthest read pin lies 60 to 71 um from the table broadcast, not about 58 um, and the write data runs up to 208 um, not about 190 um.
     - Figures corrected. Neither path misses its budget.
     - route stage timing; slack in the release run

The following cases were worked as well and held: the die arithmetic
(71,902 um2 at 1.485:1), the slice core and the gap of under 10 um, both pairs
inside the core and 1.08 um clear of the pin bands, the 328 slice pins on
337 M4 tracks, the 448 south pins against about 480 M3 and M5 places and
the 209 north pins, about 590 signals across the south pair against about
1,100 M5 tracks, no path that must cross an SRAM east to west, the distance
units in step, the clock balance against the slices on the smaller die,
the bump count, and the spine's rows at about 54% on average. The review
could not settle, for want of figures, the reset gating of ``code_tready``
and ``result_tvalid`` at opposite edges, the codebook read from the south
pair to the crossing, and the fill of each spine region; sign-off's port
budgets and slack cover the first two in the release run.

7. Review of the scan chains by clock
=====================================

The chains of release 2.1 (specification, sections 7.5 and 10.6, and the
integration notes, sections 2, 4 and 6), in which every chain holds flops
of one clock and the two shift clocks may arrive up to 2 ns apart, were
reviewed in the same way, from the requirements and the plan alone. The
following table lists the faults shown and what was done.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 32 22

   * - Ref
     - Severity
     - Failing case
     - Fix
     - Cover
   * - T1
     - serious
     - ``scan_en`` is held by case analysis in both modes, so its edges are never timed. With ``fabric_clk`` 2 ns late, a fall 0.5 ns after the ``core_clk`` edge, within the 2.5 ns that the notes gave every port, reaches the fabric flops before their edge, and chain 3 loses a bit.
     - The integration notes give ``scan_en`` a window of its own, 4 to 6 ns after a rising edge of ``core_clk`` at the pins. Its trees reach the flops 0.02 to 0.99 ns after the pin at SS, through the slices' own trees included, so the change stays at least 1 ns clear of every edge of either clock at any skew up to 2 ns. Not timed by sign-off, because ``scan_en`` is constant in both modes that the specification gives.
     - scan enable tree delay from sta on the release layout (``runs/scan_skew_1.rst``)
   * - T2
     - serious
     - Capture with both clocks pulsed is a race across the domains: with ``fabric_clk`` 2 ns early a core flop fed from a holding register takes the new value, and 2 ns late the old one, so the expected response depends on the unknown skew.
     - Open for the chip's test program: capture is not one of the two modes of the specification. The integration notes state that a capture pulses the two clocks in separate cycles, or masks every flop whose D input comes from the other domain.
     - none in the project; integration notes, section 6
   * - T3
     - minor
     - No single drive and strobe time serves every scan port at an unknown skew, because chain 3's ports are timed against ``fabric_clk`` and the others against ``core_clk``, each with 2.5 ns outside.
     - No change: the shift limits give every port a hold bound of 0 ps outside, so a chain's ports can only be timed against the chain's own clock. Chain 3 belongs to the fabric test domain, and the chip drives and strobes it from that domain, as the integration notes state.
     - port budgets in shift in release_8
   * - T4
     - minor
     - Every path between the clocks that is still timed in ``shift`` ends at a scan input, and none exists, so the 2 ns uncertainty constrains nothing in the new layout.
     - The plan now says so. The uncertainty holds the chain structure: on the layout of release 2.0 the same constraints fail at its 12 clock changes and at ``scan_out[3]`` by up to 1.99 ns.
     - ``runs/scan_skew_1.rst`` (release 2.0 layout, release_8)
   * - T5
     - minor
     - The chain lengths, the skewed shift and sign-off came from different runs, and the cell count stood 79 cells inside the 15% window before the chains were stitched again.
     - Every figure of release 2.1 comes from run release_8, one clean ``make signoff``.
     - release_8

The following cases were worked as well and held: shift at 2 ns of skew in
either direction with every chain on one clock, the D-pin exceptions in
``shift`` (no shift path ends at a D pin, the clock gates are held open and
the synchronizers feed only D inputs), both resets and ``test_mode``, the
slices' chains, the chain lengths (3 x 1,316 + 379) and a load of 1,776
shifts set by the slices, the 42 scan and test pins, and the fabric tree's
delay, which is kept at a cost of 11 buffers.

8. Review of the SRAM clock gates
=================================

The power changes of release 3.0 (specification, sections 7.5 and 10.6),
with every SRAM clocked through a gate on its chip enable and up to 64
slice registers behind one inserted gate, were reviewed in the same way,
from the requirements and the plan alone. The reviewer was asked to look at
glitches on the gated SRAM clocks, the gate enable's timing against the
SRAMs' setup, mode changes between ``func`` and ``shift``, table writes
during a build, and the ECO's bank pointers. The following table lists the
faults shown and what was done. The released flow went further than the
reviewed plan and puts all slice registers of one enable behind one gate,
up to 192; P3 is worked for that grouping below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 32 22

   * - Ref
     - Severity
     - Failing case
     - Fix
     - Cover
   * - P1
     - serious
     - The plan still took every SRAM clock pin off the tree and gave it a leaf buffer of its own on ``core_clk``. Done as written, that bypasses all 36 gates, so every SRAM is clocked in every cycle again and the routed netlist no longer matches the RTL.
     - The flow already takes the gate's clock pin off the tree and leaves the net from gate to SRAM as synthesis wrote it. The plan now says so (section 10.6).
     - sign-off's rtl and equiv checks on the final netlists, which compare every SRAM clock pin with the RTL; the gated clocks' enable rates in the power record
   * - P2
     - minor
     - The gate's delay lies on the SRAM's clock branch alone, so the SRAM clock loses the one tree level of lead that the plan gave it. Hold at the SRAM inputs at FF and setup on the read data at SS each lose that delay. A missed hold on ``ce_in`` at the last read of a burst would leave the old word on ``rd_out``.
     - Each gate now hangs two tree levels above the leaf of its nearest register, one for its own delay. Hold into the SRAMs is repaired with 10 and 14 ps in hand as before.
     - sign-off's slack check of release_10; on the release slice's clock stage, read by the layout tool's timer on placed wires, hold at FF into every SRAM input +20.2 ps and setup at SS from ``rd_out`` +466.1 ps
   * - P3
     - minor
     - The completion ID's gate takes its enable from the lane's grant in the same cycle, and a gate with a tree behind it is clocked earlier than a register, so the grant path to that enable loses the tree's delay, which the allocation loop budget does not hold.
     - No change. The gate enables are timed like registers in ``func``. On the final slice of release_10, read by the layout tool's timer on placed wires, the worst gate enable keeps 60.9 ps of setup at SS, more than the allocation loop's 42.0 ps at sign-off.
     - sign-off's slack check (gating checks) in func at SS, release_10

The following cases were worked as well and held: an enable or
``scan_en`` that changes near a clock edge (the gate's latch is closed
while the clock is high, and ``scan_en`` is constant in both modes), the
SRAM contents in ``shift`` (written at random as with a free clock, and
rebuilt for every query or reloaded after test), each reset alone and
power-up, table writes during a build (four clean pulses a burst, never a
read and a write in one cycle), codebook reads during a build and fabric
accesses outside one, read data held between accesses (qualified by its
valid flag), the first access after each reset, the ECO's pointer rule
(no path to any SRAM gate), equivalence before the tree, the throughput,
and the enable rates of 82% and 0%. Faults on the gates' own pins cannot
all be observed through the chains, and no fault coverage target is set.
