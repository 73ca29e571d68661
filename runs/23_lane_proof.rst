=========================================
Run 23: lane proof against release 1.1
=========================================

The lane's register-by-register proof against release 1.1 (``make
equivalence-release-lane``) left the peak tracker's ``pk_peak``,
``pk_second`` and ``pk_phase`` undecided in run 21 (run 21 record, section
7). This run decided them on the lane RTL of the candidate (commit 3559480),
which the main line has not changed since.

1 Peak list invariant
=====================

The three peaks load from the whole peak list, and the list's slices are
compared only where they are valid, so their proofs rest on facts of both
lanes that hold only after a whole pass. The lane proof now states these
facts as seven lemmas of a monitor bound into each lane, proves them on
each lane from reset, and holds release 1.1 to them in the pair proof.

=========  ===================================================================
Lemma      Statement, while the synchronized reset is released
=========  ===================================================================
shape      The list holds no valid entry, the first four, or all six.
order      Each valid entry after the first has no more power than the one
           before it, and at equal power no lower quarter of phase.
handshake  Controller and engine states are legal, a clear comes only in the
           load state, the engine starts only from idle in the transform
           state and is idle outside it, and it runs the block that the
           controller set.
send       The list is full in the finish and send states.
items      An invalid item is all zero, an idle engine holds only items of
           stage a = 10 of the inverse pass, and the power unit's
           ``square_block`` is low once the engine and the power unit are
           idle.
stages     In stage a = 10 of the inverse pass, the first c pipeline stages
           hold items of that stage and of the pass's block.
sums       In that stage of block 1, the sums arrive from c = 8 on, and the
           list is full from c = 10 on.
=========  ===================================================================

Each lane is read as in the pair proof, with free power-up values and the
reset synchronizer asserted in the first cycle. ABC's ``bmc3`` finds no
counterexample in 20 frames, and its ``ind`` proves that the seven lemmas
together hold in the cycle after any cycle in which they hold. The step has
no time limit to reach, so its verdict does not depend on the machine's
load. Release 1.1 took 67 to 73 s and the current lane 59 to 64 s. The
list's shape with a full list in the send state is not inductive alone,
and ``pdr`` on an earlier form of the lemmas had not finished after 15
minutes.

In the miter each check other than a search for an expected difference
counts only while release 1.1's lemmas have held in every cycle so far.
This is sound because the miter's release half runs as release 1.1 alone,
from the same power-up values, so the lemmas hold in every state it
reaches. The current lane's lemmas are proved but not used in the miter,
where its paired registers read release 1.1's values.

2 Repeatable verdicts
=====================

Two more changes make the verdicts repeat. ``pdr`` reported two exact
checks of the list's phases as proved at the 300 s limit, though its own
check of the invariant it had found failed for lack of time. The lane
proof now counts a ``pdr`` proof only with a checked invariant, so the
verdicts of run 21 for checks that ran to the limit are not certain.
The twelve exact checks of the list's slices lean on each other, and one
induction step over all of them together proves them in 66 to 73 s, where
``pdr`` took 20 s to over 300 s on each. The miter also lists its checks
in the same order on every run.

3 Bad copies and result
=======================

Two bad copies show the invariant's proof failing. One controller leaves
reset in the send state with an empty list, and the proof shows
``broken_send`` in frame 2. The other peak tracker ranks two samples of
equal power alike, which leaves a hole in the list only after a whole pass,
and the proof finds no counterexample in 20 frames but fails at its step.
The product port's and the engine's bad copies still fail on their own
checks.

``make equivalence-release-lane`` passed in 27 minutes on two cores, with
all four bad copies failing as described::

    invariant_proof: gold: PASS, 7 lemmas hold in 20 frames from reset and are inductive (65 s)
    invariant_proof: gate: PASS, 7 lemmas hold in 20 frames from reset and are inductive (56 s)
    lane_proof: 274 outputs, 125 left open by signal correspondence (9 s)
    lane_proof: 12 exact checks proved together by induction (74 s)
    lane_proof: 107 of 107 pairs proved equal (517 s)
    lane_proof: PASS

The peaks took under a second each. The one slow pair was
``u_peak_tracker.list_valid``, which ``pdr`` proved in 235 s of the 300 s
limit, where an earlier run took 22 s. The limit per check is now 600 s,
which was not yet run. Five listed slices or nets were not shown to differ
within their 60 s search, which does not fail the run. The miter's AIGER
file was the same byte for byte in two runs.

A run of ``make equivalence-release-lane`` on a clean clone of commit
95082dd, with the limit of 600 s, passed in 28.8 minutes on two cores while
layout runs shared the machine. All four bad copies failed as above, both
invariants were proved (69 s and 59 s), and the pair proof gave::

    lane_proof: 12 exact checks proved together by induction (74 s)
    lane_proof: 107 of 107 pairs proved equal (542 s)
    lane_proof: PASS

