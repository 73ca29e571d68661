=================================
Run 21: release 1.2, candidate
=================================

Release 1.2 was built from a clean checkout of commit 3559480 with an empty
build folder, on six threads, in the order of release 1.1: ``make
signoff``, then ``signoff run --release`` on ``search_lane`` and then on
``picabo_acq``, then ``make handoff``. The layouts are those of run 20 (Run
20: energy recovery, spare cells and clock window). The lane's DEF and GDS
are equal to run 20's byte for byte, and the top's DEF differs from run 20's
only in the wires of one net, written as described in section 1. The lane
passed the sign-off under the release bars. The top's release run failed on
its mutants, the one item that ``signoff/pending`` lists, so release 1.2 is
not signed off.

1 The split net
===============

The sign-off's extraction of run 20's top left net ``_14811_`` in two parts.
Its wires, as the extraction orders them from the DEF, showed where. The
driver's path (``_39382_/Y`` up to Metal3 and down again at x = 385.44 um)
ended on Metal2 at (385.44, 1064.28) um, and a new path started at the same
point from the inverter input below it (``_40848_/A``), with no junction
between the two. Four Metal2 wire ends and a Via1 meet at that point, the
only such point among the top's 38,251 nets. Taking out any one of the five
shapes, or joining the west and east wires into one, gave a whole net. Two
other points of five shapes (three wire ends and two vias) were read whole,
as were eight points of four wire ends without a via.

The router's output is left as it is. The flow now writes each straight pair
of wires through such a point as one wire (``scripts/def_junctions.py``,
run on the final DEF of both levels), which covers the same rectangles, since
a wire reaches half its width past each end. The GDS is merged from that DEF.
The script fails on any path of the DEF that it can't read, and its cases
(``make def-junctions-test``, in CI) include the net of run 20 and a path
that the script can't read. Two wrong copies of the script, one without the
via condition and one that loses a net's closing semicolon, failed them. In this run the lane's DEF had no
such point and the top's one, and the top's ``parasitics`` check then passed
at all three corners.

2 Record
========

``runs/signoff.csv`` was renewed by ``signoff run --record`` on the lane and
then on the top, in a checkout of commit e9eb97d with the layouts of a
clean-checkout build of commit 95a8ab7 (the same layouts as this run). Both
runs wrote the same rows as run 20's record, so the file is unchanged. The
lane's run ended with SIGNOFF PASS, and the top's with SIGNOFF OPEN on its
mutants::

    SIGNOFF PASS search_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN picabo_acq (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

3 Steps
=======

The steps of the candidate and their times are given in the following
table.

=====================================================  =============  ==========
Step                                                   Result         Time
=====================================================  =============  ==========
``make signoff``                                       passed         59.7 min
``signoff run signoff/search_lane.toml --release``     SIGNOFF PASS   10.5 min
``signoff run signoff/picabo_acq.toml --release``      SIGNOFF FAIL   19.9 min
``make handoff``                                       passed         1.2 min
=====================================================  =============  ==========

``make signoff`` passes while the top's sign-off reads SIGNOFF OPEN, which
the sign-off command ends with exit 0. Its last lines of each level were
these::

    SIGNOFF PASS search_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN picabo_acq (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

The release runs ended with these lines::

    SIGNOFF PASS search_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL picabo_acq (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

``make handoff`` built the delivery from the candidate's layouts (31 files,
manifest of commit 3559480). Its read-back of the hand-off SDCs passed at
both levels.

4 The top's mutants
===================

The draw of 30 mutants over all of the top's modules left five survivors,
three of them new with the gating, so 25 were caught against the
specification's bar of 26. The locked testbench of this release can't be
given a test for them, and an extra bench does not count at a release, so
the bar can't be met in this release. The item stays open for a later test
job. The survivors are given in the following table.

======  ==========================================================  ========================================
Number  Mutant                                                      State
======  ==========================================================  ========================================
5       ``u_read_xbar.read_done[3]`` stuck at 1                     proved to change no output of the
                                                                    banks and read crossbar
7       ``u_lane0.u_reset_sync.test_mode`` stuck at 0               survived in release 1.1 (run 13 record)
8       a term of ``u_snapshot_fft.read_go`` stuck at 1             survived in release 1.1 (run 13 record)
14      ``!pending[j]`` inverted in the result writer's ``older``   no run has a source arrive while a
                                                                    higher-numbered one is pending
19      ``u_bank2.read_enable`` stuck at 1 at ``A_REN``             changes ``fft_rdata[2]`` after a reset
                                                                    or under ``scan_en`` until bank 2 is
                                                                    read again
======  ==========================================================  ========================================

Numbers 5 and 19 were proved with ``make mutant-proofs`` on the four bank
wrappers and the read crossbar, as ``picabo_acq.sv`` places them, with a
model of the bank macro's pins in which ``A_DOUT`` changes only at a read
and shows the written word when a write has ``A_REN`` set, as the kit's
behavioural model does. The sign-off cuts the macros out of its proofs, so
it can't see that ``A_DOUT`` holds between reads. For number 19 the proof
found the difference in 2 s: with ``A_REN`` held high a write puts its word
on ``A_DOUT``, and the crossbar's bank register takes it at the first edge
after a reset, where every gate is open, or while ``scan_en`` holds the gate
open. Whether it reaches an output of the block was not analysed. Three
control cases (``read_done[3]`` stuck at 0, writes setting ``bank_read[2]``,
and a harmless ``A_REN`` in idle cycles) gave the expected verdicts.

The sign-off's own analysis of survivors stopped at a CPU limit of 20 s for
the equivalence proof and 41 s for the analysis that sets RAM-only changes
aside. A run of ``--only mutants`` with ``patience = 10`` in a scratch copy
of the configuration used the same limits, so more patience does not decide
them.

5 Own checks
============

Every own check of ``make signoff`` passed, as the following table gives,
and none passed through an open item.

========================  ======  ==========================================================
Check                     Result  Figure
========================  ======  ==========================================================
``floorplan-targets``     passed  0 failed
``route-targets``         passed  0 tracks over at both global routes of each level
``flat-timing``           passed  0 failures in six reports
``budget-targets``        passed  every port group fits at every instance, ``scan_out``
                                  (capture and shift) latest 11.233 of 11.37 ns
``check-clock-window``    passed  every lane inside the window at both corners
``check-tm2``             passed  no TopMetal2 spacing violation
``check-current``         passed  worst item the lane's Metal1 at 24 % of its limit
``check-ir-sum``          passed  0.280 % at most against 3 %
``check-antenna-strict``  passed  worst gate 194.8 of 200 (TopMetal1), 140 from 75 %
``scan-flush``            passed  every chain shifted its pattern through
``reset-xcheck``          passed  no unknown output after reset
``read-loop``             passed  5 cycles
``check-phases``          passed  45 phase lines equal release 1.1's
``check-lane-idle``       passed  every beat taken in the cycles after idle
``sim-checks-fail``       passed  every bad input failed
========================  ======  ==========================================================

6 Placement seeds
=================

The seed check of run 20 is now ``make seed-check``, whose placer seed is
set in the top's placement hook only while ``PLACE_SEED`` is set. On a clean
checkout of commit 3559480 it gave run 20's figures again and failed, as the
following table gives (tracks over at the first global route and after
repair, two threads a seed).

====  ===========  ============
Seed  First route  After repair
====  ===========  ============
2     17           15
3     0            0
4     34           26
5     0            0
====  ===========  ============

The edges over capacity at seeds 2 and 4 lie in the hub, between x = 2,362
and 2,534 um and y = 1,100 and 1,267 um, on the nets of the bank arbiter's
FIFOs, the read crossbar's bank registers and the snapshot FFT's result
registers. The layout was not changed for them in this release.

7 Lane proof against release 1.1
================================

The lane's register-by-register proof against release 1.1 (``make
equivalence-release-lane``) now runs from reset on one sequential miter of
both lanes, written as AIGER by Yosys and solved by ABC. The working
memories are cut, both sides read one free word, and every memory pin pair,
enables included, is a proof obligation. Each register of the current lane
that has a partner of the same name is replaced by that partner, and the
proof shows that their next states never differ, so the pairs stay equal
from reset. Each register of the idle-changed list keeps its own state and
is proved equal in the cycles that use its contents, which the list gives
as release 1.1 register bits. ABC's ``&scorr`` runs on the whole miter and
``pdr`` on each check that remains, 300 s each. An undecided check fails the
run.

In a run on a clean clone of commit f8ed3c9 (41 minutes on two cores), 104
of the 107 pairs were proved, among them the item pipeline, the butterflies'
product and result kinds and the power unit's stream registers that the
induction of run 20 left open. The peak tracker's ``pk_peak``, ``pk_second``
and ``pk_phase`` stayed undecided, and so did the listed slice
``u_peak_tracker.list_power[101:85]`` in the cycles that use it, which an
earlier run on the same RTL proved; ``pdr`` on two workers with 300 s a
check does not give the same verdicts on every run, so the target's verdict
on that slice can change between runs::

    lane_proof: 104 of 107 pairs proved equal (1429 s)
      FAIL     u_lane_ctrl.pk_peak (1 more names): equal, undecided
      FAIL     u_lane_ctrl.pk_second (1 more names): equal, undecided
      FAIL     u_peak_tracker.list_power[101:85]: equal where used, open, exact undecided
      FAIL     u_lane_ctrl.pk_phase (1 more names): equal, undecided
      lane_proof: FAIL

The three peaks load from the whole peak list when the lane sends its
result, and their proof needs the fact that the list is full then, which
holds only after a whole pass. ``pdr`` left that fact undecided after 600 s
on release 1.1 alone.

The new proof found three groups of registers whose idle contents really
differ, now listed with the cycles that use them: the peak list's entries (a
clear loads them from the power unit's sum, which differs after reset; a
difference from reset in 5 cycles for entries 0 to 3), ``u_power_unit.sum_c``
(after a block-0 pass the lane holds phase 511 where release 1.1 reloads 0,
read only with a valid sum), and the twiddle operand nets, compared as nets.
``negate_m2`` and ``negate_m3`` of both butterflies were proved equal and
left the list. A listed register whose difference is not found within the
limit is reported as not shown and does not fail the run, which was the case
for ``sum_c`` and four list slices.

Both bad copies failed: the product port's gate without the returning read
data (counterexamples on ``lower_steps``, ``outstanding`` and ``tag_read``)
and a new copy whose engine goes idle with a valid result in its last stage
(undecided on ``item_result``, which the good run proves in 0.12 s). The
whole target took 41 minutes. The product port's bad copy also left the
three peaks and four slices of the peak list undecided at its 30 s limit, so
its failure is shown by the two counterexamples, not by the undecided checks.
