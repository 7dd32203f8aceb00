.. ==========================================================================
.. mutants_1.rst  Tests for the surviving mutants
.. ==========================================================================

=================================
Tests for the surviving mutants
=================================

1. Survivors of release 2.0
===========================

Sign-off's mutant runs of release 2.0 (run release_7) left five survivors in
the base revision and six in the ECO revision. All were within the bars,
and the testbenches were locked at the time, so no test had been added.
The following table lists them by their number in sign-off's mutants
report.

==============  ======  ==================================================================
Level           Number  Change
==============  ======  ==================================================================
slice, both     101     ``pqs_crossbar.sv:50``, the value after ``if (entry_lane[b][l])``
                        stuck at 1, in the logic of ``u_crossbar.lane_hit``
slice, both     106     ``pqs_lane.sv:175``, ``g_lane[1].u_lane.granted`` stuck at 1 in
                        ``one_left && granted`` (``loop_last_grant``)
engine, both    9       ``pqs_rotate_pick.sv:32``, bit 0 of ``upper | (upper << span)``
                        inverted, in ``u_slice_0.u_allocator.g_lane_1[6].u_lane_pick``
engine, both    10      ``pqs_allocator.sv:133``, ``u_slice_1.u_allocator.loop_bank_pointer[45]``
                        stuck at 0
engine, ECO     18      ``pqs_bank_pointer_next.sv:14``, ``grant[0]`` stuck at 0 in
                        ``|grant``, bank 7 of ``u_slice_1``
engine, both    101     ``pqs_merge.sv:151``, ``start`` inverted as the condition that
                        loads ``u_merge.limit``
==============  ======  ==================================================================

2. Allocation mutants at the engine
===================================

Engine mutants 9, 10 and 18 change only which lane a bank grants in some
cycles. The slice testbench compares every grant with the reference model
and catches such changes in the slice's own draw, but the engine's ports
show no grant, and the engine leaves the slices' trace port open.

The engine testbench gained the run ``allocation``. A cycle model of the
code path, built from the engine's ports alone, follows every vector
through the code buffer, the link choice, and each slice's link, intake
queue, shadows, lanes, allocator and completion pick. It reuses the slice
testbench's model of the allocator and takes the latencies that the
specification gives for the code path (section 3). It checks
``code_tready`` in every scan cycle, and the order of the result's IDs
among equal distances, which follows the grants of every lane. Sixteen
centroids share two codebook lines, so that distances tie. The run sends 27
lists: every code in one bank (each bank twice, with the near vectors on
different slices), codes in random banks with and without gaps, 32 tied
vectors, and lists of 2,000 and 600 vectors. The model takes the ECO pointer
rule with ``+eco``.

The model reads no signal inside the engine, so the run also stands on the
netlists. It was run by hand on the synthesized engine netlist from all
ones and from three random starts before sign-off's gate-level check ran it
in run release_8.

3. Survivors that no test reaches
=================================

Three survivors change no output in any reachable state.

- Slice 101: with no hit, the lane's sum register reloads its own value
  plus zero, and a completion needs the last flag, which is 0 without a
  hit. An induction proof of the crossbar module against its mutant, with
  free inputs, closed in 696 of 696 comparisons. Sign-off's own proof
  runs from a start of zeros for about a minute and leaves it undecided.
- Slice 106: the forced last-grant flag of lane 1 is read only by a bank
  that granted lane 1 in the same cycle, and there is none when lane 1 was
  not granted. The completion ID that it also writes is the same ID, at
  least 17 cycles after the previous completion, and completions are taken
  within 12 cycles. This rests on reading the RTL, with no proof.
- Engine 101: the list length of the merge is loaded in every cycle but
  the start cycle instead of in the start cycle alone. The slice counts
  that it is loaded from do not change from the cycle before ``start``
  through the merge, because the slices are idle, so the length in the
  merge is the same. This also rests on reading the RTL, with no proof.

The design and the draw are unchanged.

4. Results
==========

The following table gives sign-off's mutant counts before and after, for
the whole draw and the control draw of each level.

==============  ====================  ====================
Level           Release 2.0           After
==============  ====================  ====================
pqs_slice       30 of 30, 18 of 20    30 of 30, 18 of 20
pqs_slice_eco   30 of 30, 18 of 20    30 of 30, 18 of 20
pqs_engine      28 of 30, 19 of 20    30 of 30, 19 of 20
pqs_engine_eco  27 of 30, 19 of 20    30 of 30, 19 of 20
==============  ====================  ====================

The counts after are those of run release_8 (commit 0866894), where
sign-off's mutants report gives these lines for the three mutants:

.. code-block:: text

   pqs_engine      9,all,caught,test=allocation,"rtl/slice/pqs_rotate_pick.sv:32: bit 0 of 'upper | (upper << span)' inverted ..."
   pqs_engine      10,all,caught,test=allocation,"rtl/slice/pqs_allocator.sv:133: u_slice_1.u_allocator.loop_bank_pointer[45] stuck at 0 ..."
   pqs_engine_eco  9,all,caught,"test=allocation,eco",".../rtl/slice/pqs_rotate_pick.sv:32: bit 0 of 'upper | (upper << span)' inverted ..."
   pqs_engine_eco  10,all,caught,"test=allocation,eco",".../rtl/slice/pqs_allocator.sv:133: u_slice_1.u_allocator.loop_bank_pointer[45] stuck at 0 ..."
   pqs_engine_eco  18,all,caught,"test=allocation,eco",".../rtl/slice/pqs_bank_pointer_next.sv:14: ...g_bank_pointer[7]...grant[0] stuck at 0 in '|grant' ..."

A mutant counts as caught when a run fails with it in, so each line shows
the new run failing with that mutant. The survivors left are slice 101 and
106 and engine 101, in both revisions. Coverage stayed at 100% of lines
and branches at every level, and sign-off's gate-level check ran the new
run on the synthesized and final netlists. During development, with
``signoff run --only bench,coverage,mutants`` on the same testbench, the
engine bench's runs took 25.7 s together (base) and 26.2 s (ECO) against
sign-off's 40 s on a loaded machine, where release 2.0 took 28.8 and
30.4 s. The new run takes about 3.4 s.

Not done: the arguments for slice 106 and engine 101 have no formal proof.
