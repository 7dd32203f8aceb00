.. ==========================================================================
.. mutant_proofs_1.rst  Induction proofs of slice 106 and engine 101
.. ==========================================================================

============================================
Induction proofs of slice 106 and engine 101
============================================

1. Set-up
=========

Slice mutant 106 (``pqs_lane.sv:175``, lane 1's ``granted`` stuck at 1 in
``one_left && granted``) and engine mutant 101 (``pqs_merge.sv:151``,
``start`` inverted as the condition that loads ``limit``) survive every
test, and release 2.1 listed them as unreachable on reading the RTL alone.
Both change outputs of their own module, so a module against its mutant
with free inputs is not equivalent. Each was therefore taken as a chain of
proofs in ``tests/proofs``: a miter of the module against its mutant
under written input assumptions, proofs of those assumptions on the
modules that drive the inputs, and miters of the modules that read the
outputs that may differ. Every proof is k-induction with sby (engine
``smtbmc yices``) at full size (LANES = 8, full widths), with reset in the
first cycle and both copies of a miter from one state. The mutants are
applied by patches to copies under ``build/proofs``; ``rtl/`` is not
touched. A whole-slice miter of 106, with free SRAM data shared by both
copies, was tried first and dropped: its base case at step 1 had not ended
after 15 minutes.

2. Results
==========

The following table gives each proof of the chains, run on the RTL of
release 3.0 (``make proof-NAME``).

=======================  ===============================================  ======  =========================
Proof                    Shows                                            Depth   Result
=======================  ===============================================  ======  =========================
``lane_106``             lane against mutant: outputs equal except        4       PASS (10 s)
                         ``read_last`` when the lane was not granted the
                         cycle before, and ``completion_id`` while no
                         completion of lane 1 is pending
``allocator_106``        at most one grant a lane, only to a requested    2       PASS (1 s)
                         bank
``intake_106``           fills only into a free shadow, fill counts add   2       undecided: cut off after
                         up to 16                                                 20 min (ABC pdr 15 min)
``slice_106_context``    on the slice: a bank holding a grant of lane 1   3       PASS (7 s), resting on
                         sees ``loop_granted`` high; lane 1 never waits           ``intake_106``
                         for its last code while its completion is valid
``bank_106``             bank read equal while lane 1's last flag         2       PASS (1 s)
                         differs only without a grant of lane 1
``completion_106``       completion pick equal while lane 1's ID          2       PASS (1 s)
                         differs only without a valid completion
``merge_101``            merge against mutant: ``push``, ``res_ready``    3       PASS (14 s)
                         and all registers but ``limit`` equal, the
                         pushed data equal while ``merge`` is high,
                         assuming ``start`` and ``merge`` order and
                         counts steady from the cycle before ``start``
``result_101``           result stream equal while the pushed data        2       PASS (1 s)
                         differs only without a push
=======================  ===============================================  ======  =========================

The step that joins the slice proofs is an argument, not a run: in
``pqs_slice`` the lanes' ``read_last`` goes only to the banks and
``completion_id`` only to the completion pick. The merge's assumptions on
``start``, ``merge`` and the slices' counts are not proved on the engine.
So neither survivor has a complete proof: slice 106 rests on the undecided
``intake_106`` and engine 101 on the unproved engine-side assumptions, and
``make proof-mutants`` fails. Both stay listed as survivors.

3. Fault runs
=============

``make proof-mutants-fault`` runs the lane and merge miters with mutants
that do change outputs (``one_left`` stuck at 1 in the same expression,
and the limit loaded with 32 at every start), in BMC mode without the
helper invariants. Both failed as required: ``p_read_last`` at step 4 and
``p_push_last`` at step 3.
