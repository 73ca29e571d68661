======================================================
Run 27: control faults at the command and sample ports
======================================================

Three rules of Picabo-ACQ Interfaces, sections 4.1, 4.2, 5.1 and 5.2, were
broken by the top's control logic. This run mended them in the RTL, added
testbench cases for each, laid out the top again from the new netlist with
the lane unchanged, and signed it off from a clean checkout (section 4).

1 Faults and causes
===================

The faults are given in the following table, each with what the ports
showed and its cause in the RTL before commit bbb5254.

=====================================  =========================================  ============================================
Fault                                  At the ports                               Cause
=====================================  =========================================  ============================================
A START on an empty list stays in      A KEY header one edge after the START      ``acq_sequencer`` set ``phase_search`` on
``SEARCH`` for a cycle                 gets BUSY and its key is lost; with the    every accepted START, and ``search_end``
                                       release flag, a tuser beat one or two      left the empty search only a cycle later
                                       edges after the START is discarded and
                                       the snapshot with it
A phase change made by a command       A tuser beat one edge after a RELEASE is   ``capture_writer`` judged a beat by the
reaches the sample port a cycle late   discarded, while a header at that edge     phase registers, which a command changes at
                                       already meets ``IDLE``                     the edge after the parser acts on it; the
                                                                                  parser's own lag hides this at ``cmd_``
A LIST with a count out of range and   The list is kept, so a START then          ``cmd_parser`` cleared the list only when
a wrong length keeps the old list      searches the old entries, and a KEY        the LIST's writes were enabled, which a
                                       after it gets BUSY                         count out of range disables
=====================================  =========================================  ============================================

2 Mends
=======

* ``acq_sequencer``: a START on an empty list stays in ``READY``, or with
  its release flag returns to ``IDLE``, at the edge at which the parser
  accepts it, and never enters ``SEARCH``. The sequencer gives the capture
  writer ``phase_idle_next``, the phase after the coming edge as a command
  or the end of a search leaves it.
* ``capture_writer``: a tuser beat starts a capture by ``phase_idle_next``,
  and the clock gate of the beat register and counter opens on the same
  term, so the first beat's data is taken. A beat and a header transferred
  at the same edge now meet the same phase.
* ``cmd_parser``: every LIST rejected with BAD_LENGTH clears the list,
  whatever its count, unless its header came in ``SEARCH``.

The end of a search with the release flag is counted in
``phase_idle_next`` as well, which keeps one rule for every change of phase.
A search ends at least one edge before the last word of its last packet, so
a tuser beat at the edge at which it ends now starts a capture where it was
discarded before, as a header at that edge already met the phase after the
search. A beat from the last word's edge on, which is all that a host that
counts packets can time, was judged in ``IDLE`` before and still is.

One case stays as it was, found by reading the RTL and not by a run: a
command whose last word waits in the parser's skid register behind a
rejected packet whose STATUS cannot yet enter the result writer (a host that
holds ``res_tready`` low) takes effect only when the parser acts on it, and
beats transferred before then are judged in the old phase. ``cmd_tready`` is
0 in that time, so no header can pass it. Picabo-ACQ Interfaces, section
5.2 says so.

3 Testbench
===========

Each mend has cases in the testbench that try the command at every spacing
from the edge of its last word (E) to E + 4, at ``cmd_`` from E + 1 on, since
the next header comes one edge after at the earliest. They were written
first as three runs of their own (commit bbb5254). On the RTL before the
mends all three failed: a KEY header one edge after a START on an empty list
got BUSY 0x82050100 and its key was lost, a tuser beat one edge after a
RELEASE and one or two edges after a START with release on an empty list
was discarded, and a START after a LIST of count 0, 20, 31 or 17 rejected
with BAD_LENGTH searched the old list. With the mends all three passed, and
every snapshot that they captured searched as the model did.

The sign-off holds the bench to twelve runs, and the three runs made fifteen
(design check, ``bench/runs``), so their cases were moved to the ends of
existing runs that end in ``READY``, after those runs' own checks (commit
9f03264). The cases are given in the following table.

=====================================================  ==========================================
Case                                                   Runs, by spacing
=====================================================  ==========================================
START with release on an empty list, tuser beat        dispatch (E), single (E + 1, capture
                                                       finished and searched), backpressure
                                                       (E + 2), stagger (E + 3), offset (E + 4)
RELEASE, tuser beat                                    single (E), offset (E + 1, capture finished
                                                       and searched), spectrum (E + 2), convoy
                                                       (E + 3), peaks (E + 4)
KEY after a START on an empty list                     commands (E + 1 to E + 4)
START after a LIST rejected with BAD_LENGTH            commands (E + 1 to E + 4, counts 0, 20, 31
                                                       and 17)
=====================================================  ==========================================

On the RTL before the mends the runs single, offset, backpressure and
commands fail, and the other eight pass; on the present RTL all twelve pass
(simulator). The twelve runs then took 1,019,000 cycles against 940,000 before.
The workload run is unchanged, so its phase boundaries and power windows
are release 1.1's.

The result writer's ordering term ``!pending[j]`` inverted has survived
the mutant draws since release 1.2's gating (run 21 record, section 4). The
convoy run now also holds ``res_tready`` low until its four RESULTs wait,
and then sends a packet of type 0x07, whose STATUS must go out after them
(Picabo-ACQ Interfaces, section 7.3). A copy of the RTL with the term
inverted for every pair of sources fails that case, but the sign-off's
mutant 14 survived it in the clean run of commit 9f03264 (section 4): the
draw inverts the term for one pair only, which its mutated netlist shows to
be the dispatcher's KEY_ABSENT (source 1) against lane 3's RESULT (source
5). The spectrum run therefore also holds its four RESULTs while a second
round of its four entries takes each lane as its first result arrives, so
that an entry without a key behind them is reached just after lane 3's
first RESULT; the KEY_ABSENT must go out fifth (commit 89c9bbe). A copy of
the RTL with the term inverted for that pair alone sends it fourth and fails
the run, and the present RTL passes it. The spectrum run takes 99,122
cycles (51,641 before) and the twelve runs 1,067,000.

4 Layout and sign-off
=====================

The top was synthesized and laid out again from the mended RTL, with the
lane unchanged: the lane's DEF built here equals, byte for byte, the one
built from commit 8881f5f, the commit before the mends. The top's new
netlist has 30,099 cells (30,175 before). Its first layout (commits a6f0eae
and 9f03264, whose DEF and GDS files are equal) reached no overflow at
either global route and no router violation, and the sign-off's timing
read +0.012 ns of setup at the slow corner and +0.097 ns of hold at the
fast corner. Its worst setup path runs from the shared transform's twiddle
register ``u_snapshot_fft.u_twiddle.wr[2]`` through the multiplier into
``imag_lower[16]``, away from the mended logic.

``make signoff`` of a clean checkout of commit 9f03264 ended SIGNOFF PASS
at both levels, with the top's mutants at 26 of 30 over all modules and 15
of 20 in control logic, but its own route target failed: the flow's final
timing on the lanes' real views read -0.014 ns on the same path
(``check_route``). The routed repair of the ECO stage judges its rounds by
the worst path under the lanes' budget views, an output of ``u_lane3`` into
``u_sequencer.credit_in[3]`` at -0.138 ns that it cannot mend and that the
lane budget check passes, and so it kept none of its changes on the
multiplier. That run was stopped during its antenna check, with its release
runs, which had started beside it.

The ECO stage now sizes eleven cells on the paths from the twiddle and
operand registers into ``imag_lower[16]`` and their shared tail, after the
routed repair, legalizes the placement and routes the touched nets again
(commit 2efa14c). The cells were chosen from the paths of the final timing
one after another: timed on the routed layout with its wires unchanged,
three cells on the first path took it from -0.014 to +0.027 ns, four on the
operand path that then led to +0.039 ns, and four in the shared tail to
+0.082 ns, where a path into ``real_upper[21]`` leads. With the nets routed
again the flow's final timing reads +0.042 ns of setup and +0.092 ns of
hold, and the sign-off's timing (``--only slack,electrical``) +0.069 ns and
+0.097 ns.

The candidate is commit 89c9bbe, which adds the spectrum run's case of
section 3 to the layout of commit 2efa14c; its DEF and GDS files equal those
built from commit 2efa14c. From a clean checkout of commit 89c9bbe with an
empty build folder, on six threads, ``make signoff`` passed: both levels
ended SIGNOFF PASS (lane 30 passed, top 31 passed), and all 16 own checks
passed. The top's figures are given in the following table, with the third
candidate's (run 26) beside them.

==================================  ===============  ===============
Figure                              Run 26           Run 27
==================================  ===============  ===============
Setup slack, slow corner (ns)       0.139            0.069
Hold slack, fast corner (ns)        0.101            0.097
Power, workload (mW)                99.51            100.05
Workload energy (nJ)                40,134.9         40,353.2
IR drop (% of the supply)           0.47             0.53
Synthesized cells                   30,175           30,099
Cell area (um2)                     638,538          645,413
Mutants, all and control            25 of 30,        27 of 30,
                                    15 of 20         15 of 20
Strict antenna deck, worst gate     195.7 (Metal5)   169.2 (Metal4)
==================================  ===============  ===============

The strict antenna deck's target of 180 (10 % under the kit's ratio), which
the third candidate's top missed, is met by the new layout (lane 169.8) with
no change to the antenna repair. Both global routes of the top end at 0 at
the layout's own seed and at seeds 2 to 5 (``make seed-check``), the top's
side of every lane port group fits the budget at every instance, and the
lanes' clock offsets stay in their window (slow -0.432 to -0.416 ns, fast
-0.100 to -0.088 ns).

Then, in the same checkout and build, ``signoff run --release`` ran on the
lane and on the top side by side, each with an ``--out`` of its own, while
``make signoff``'s own checks ran; the top's run reads the lane's sign-off
folder of ``make signoff``, which neither release run wrote. Both ended
SIGNOFF PASS (lane 30 passed, top 31 passed). ``make handoff`` then passed,
with a manifest of 31 files and commit 89c9bbe clean. The block's new
reference pin is ``u_bank_arbiter.g_fifo[2].entry[0][0]$_DFFE_PP0P_/CLK``
(slow +0.0 ps, typical +0.5 ps, fast +2.7 ps from the mean); the lane's is
unchanged.

After the hand-off, ``signoff run --record`` on the top, with an ``--out``
of its own in the same checkout and build, ended SIGNOFF PASS (30 passed,
the record itself not applicable) and renewed the top's rows of
``runs/signoff.csv`` for these layouts (setup 0.069455 ns, hold 0.097352 ns,
100.052 mW, cell area 645,413 um2); the lane's rows, of the same lane, stay
as they were. The record check of ``make signoff`` had passed against the
third candidate's rows, whose figures lie within its 2 %.

``make wait-power``, the top's phase windows and ``make energy-model`` ran
on a build of commit 2efa14c, whose layouts are the candidate's, with the
whole-run figures of the candidate's sign-off. The block waits at 13.421 mW
(lane 2.267 mW, top without lanes 4.353 mW), and one re-acquisition at the
live rate takes 80,981.9 nJ (79,913.3 on the third candidate). The top's
phase windows were first run on a build without the lane's sign-off folder,
where the sign-off counted the lanes at no power, and were run again with
that folder in place; only the second run is used.

``make ci`` on a fresh clone of commit d33bdeb with an empty HOME, in a
folder of its own, gave 26 passed, 0 failed, in 20 minutes (16 to 17
minutes on the third candidate; the bench's runs are longer). A first try,
started in a folder that an earlier, stopped try had used, failed its step
``design-search_lane`` at once, because the stopped try had left files in
``build/signoff/search_lane`` (the sign-off refuses a folder that holds
files it did not write); it is not counted.

``make equivalence-release-top``, which proves the top's RTL register by
register against release 1.1's where release 1.2 only gated clocks, was run
on the present RTL with a limit of 30 minutes and stopped there without a
verdict, in its first pass. In that pass the registers that the mends
change on purpose failed, as they must (``u_sequencer.phase_ready``,
``phase_search``, ``release_after``, ``u_cmd_parser``'s ``list_abort`` and
``u_capture_writer``'s ``take``), with others that its induction pass had
decided on the third candidate's RTL. Its bad case failed as it must. The
proof stands for the RTL of commit 702117e (run 21 record) and was not run
again to the end.

5 Figures for the documents
===========================

The following figures of Picabo-ACQ Specification and Picabo-ACQ
Integration Notes come from runs made for them in scratch copies of the
checkout, which were not committed, unless a make target is named.

* Saturation of a matched signal (specification, section 4.7): ``make
  saturation-figures``, which runs ``tests/model/saturation_probe.sv`` on
  the model, 32 random keys at each amplitude from 1 to 6.
* ``search_cycles`` by Doppler bins (specification, section 11): the
  workload run with its four bins set by plusargs in a scratch copy of the
  testbench, on the RTL of commit bbb5254. The bins and the figures are
  given in the following table.

  ==============================================  ==============
  Bins                                            search_cycles
  ==============================================  ==============
  3, -70, 149, 604 (the workload's own)           23,686
  100, 100, 100, 100                              23,684
  0, 0, 0, 0                                      23,684
  0, 1, 2, 3                                      23,693
  0, 512, 1,024, 1,536                            23,684
  204, 268, 332, 396                              23,684
  1,877, 433, 1,021, 59 (seed 7)                  23,694
  777, 1,500, 12, 960 (seed 9)                    23,684
  ==============================================  ==============

* The end of the transform against the capture's last beat (specification,
  section 11): a run that captures a snapshot without gaps between beats and
  sends a START a set number of edges after the edge of the last beat. At 22,664
  to 22,666 edges the START got NOT_READY, and at 22,667 to 22,670 it was
  accepted. A probe of the sequencer in six runs with 10 % sample gaps (17
  captures) saw ``READY`` begin at the same distance from the last beat in
  every capture.
* Timing on the kit's Liberty (integration notes, section 10): the
  sign-off's own timing script of the slow corner in ``func`` mode, with the
  standard cells' Liberty changed from the flow platform's revision 0.1.3 to
  the kit's 0.1.4 and nothing else, on the sign-off runs of the layouts that
  it names. The lane's worst setup slack read -0.183 ns (74 endpoints below
  0) against 0.133 ns, on the run of commit a6f0eae, whose lane is this
  run's. The block's, with the lanes through their Liberty views, read
  -0.349 ns (22 endpoints below 0) against 0.012 ns on the layout before the
  ECO (commit a6f0eae), and -0.268 ns (22 endpoints below 0) against 0.069 ns
  on the final layout (the clean run of commit 89c9bbe). The worst hold slack
  at that corner stayed positive (lane 0.290 ns, block 0.166 ns). The fast
  corner was not timed on 0.1.4.
