=========================================================
Run 29: rejected words that wait across a change of phase
=========================================================

A one-word packet that the command parser rejects, and whose last word
waits in the parser for the parser's STATUS slot, took the outcome of the
phase at the end of its wait instead of the phase of its transfer. This run
mended the parser, added testbench cases, laid out the top again from the
new netlist with the lane unchanged, and signed it off from a clean checkout
(section 4).

1 Fault and cause
=================

Picabo-ACQ Interfaces, section 4.2 judges a packet in the phase in which
its header is accepted, and section 5.1 gives START and RELEASE NOT_READY
in ``TRANSFORM`` and BUSY in ``SEARCH``, and keeps the list through a LIST
whose header came in ``SEARCH``. The parser holds a rejected packet's last
word in its head register while its STATUS slot in the result writer is
full, and its ``reason`` was combinational: ``busy`` and ``!phase_ready``
were read from the sequencer's phase in every cycle of the wait. For a
one-word packet the header is the last word, so when the transform or a
search ended during the wait, the reason changed with the phase. When it
fell to 0 the parser acted on the word as accepted; when it changed from
BUSY to NOT_READY the wrong STATUS went out; and ``list_abort``, which
reads the same ``busy``, emptied the list for a BAD_LENGTH LIST header
that came in ``SEARCH``.

The testbench cases of section 3 show the fault on the parser of commit
ae35e67: a START with release or a RELEASE transferred one edge before the
transform's end right behind a rejected word, which waits one cycle for the
STATUS ahead of it, got no STATUS and was accepted; the same 390 edges
before the end, behind a STATUS that a held ``res_tready`` kept on ``res_``,
was accepted when the transform ended; and a START, RELEASE or LIST header
at S + 9 of a search, behind a KEY_ABSENT and a rejected word, with
``res_tready`` held low past the search's end, started a second search,
discarded the snapshot, emptied the list, or got NOT_READY in place of
BUSY after a search with release.

2 Mend
======

The parser holds ``phase_search`` and ``phase_ready`` from the first cycle
of a wait, the cycle after the word's transfer, for as long as the word
waits, and judges BUSY, NOT_READY, ``list_abort`` and ``stored_busy`` by the
held values (commit 6426b2d). The three registers (``waiting``,
``held_search``, ``held_ready``) sit behind the packet state's clock gate,
which runs whenever a word stands in the head; a word in the head either
stalls or is consumed, so the wait ends at the edge that consumes it. The
``cmd_tready`` rule of Picabo-ACQ Interfaces, section 5.1 is unchanged. An
assertion in the RTL, ``judged_once``, checks in every run that a waiting
word's reason in the cycle after a stall equals its reason in the stall;
on a copy whose ``waiting`` register was held at 0 it fired in the
``offset`` run (simulator).

The mend does not change when a parser STATUS becomes pending, which is
when the parser acts on the rejected packet's last word. Picabo-ACQ
Interfaces, sections 4.2 and 7.3 said that it becomes pending when that
word is accepted, and now say what the design does (commit 1a7bd5b).

3 Testbench
===========

Ten cases, in ten of the twelve runs, make a one-word packet wait in the
parser while the phase changes, and check its STATUS word and the phase or
the list afterwards (commit 11eccda). L is the edge of the capture's last
beat, T = L + 22,667 the first edge at which a START is accepted
(Picabo-ACQ Specification, section 11), and S the edge of a START that
begins a search. They are given in the following table.

=============================  ===================================  ===========  ============
Where the phase changes        Words and ``res_tready``             Command      Run
=============================  ===================================  ===========  ============
end of the transform           rejected word at T - 2, command at   START with   offset
                               T - 1, ``res_tready`` at 1           release
end of the transform           as above                             RELEASE      dispatch
end of the transform           rejected words at T - 398 and        START with   backpressure
                               T - 391, command at T - 390,         release
                               ``res_tready`` 0 from T - 400 to
                               T + 400
end of the transform           as above                             RELEASE      peaks
end of a search                START at S, rejected word at S + 8,  START        convoy
                               command at S + 9, ``res_tready`` 0
                               from S to S + 30,000
end of a search                as above                             RELEASE      spectrum
end of a search                as above                             LIST header  single
end of a search with release   as above, the START at S with its    START        commands
                               release flag
end of a search with release   as above                             RELEASE      recapture
end of a search with release   as above                             LIST header  reset
=============================  ===================================  ===========  ============

The commands expect NOT_READY at the transform's end, BUSY at a search's
end and BAD_LENGTH for the LIST header (0x02000001, count 1 with
``cmd_tlast``). Each transform case then sends a START, which must be
accepted at once and searches the same snapshot. Each search case uses a
list of an entry whose satellite has no key and a keyed entry, checks that
the RESULT leaves within 16 cycles of the hold's end (so the search ended
while ``res_tready`` was low) and that no packet follows the search's own;
then a START searches the same list with the same snapshot, or, after a
search with release, a START gets NOT_READY, and in ``reset`` a new capture
searches the kept list.

On the parser of commit ae35e67, with the new testbench, all ten runs
failed at their new case, and the other two (``workload``, ``stagger``)
were not run there. With the mend all twelve pass (simulator). The runs
grew from 1,958,360 to 2,311,878 cycles over the twelve; the longest,
``single``, takes 267,528 of its watchdog's 400,000.

4 Layout and sign-off
=====================

The top was synthesized again (29,481 cells in the sign-off's count, 29,417
before) and laid out with the lane unchanged. The flow's final timing read
+0.091 ns of setup and +0.103 ns of hold, with no router violation and no
overflow, and the new layout needs no sized cells in the ECO stage.

``make signoff`` in the working build of commit 1a7bd5b passed at the lane
(SIGNOFF PASS, 30 passed) and failed at the top on the record alone:
``excepted_endpoints`` read 26 against the recorded 22, which the record
holds exactly. In the functional mode the two ``rst_n`` exceptions now
cover 13 endpoints each, where they covered 11: the lanes' four ``rst_n``
pins, the synchronizer's two clear pins, the input of the test-mode
multiplexer, four antenna diodes and two buffers whose outputs drive
nothing, left on the ``rst_n`` net by the layout's repair. All 16 own
checks passed there. The top's rows of ``runs/signoff.csv`` were renewed
by a ``--record`` run of the checks that carry them, on the same layout
(commit ff5fd1a). ``make check-antenna-strict`` passed, since it fails only
at the kit's ratio of 200, but its worst gate read 189.6 on TopMetal1,
over the target of 180 (10 % under the kit's ratio): the input of
``load_slew7672`` (``sg13g2_buf_4``) on net ``_02008_``, which an
``and2_1`` drives over about 400 um of TopMetal2 and TopMetal1. The
router's own antenna check, which counts a diode joined through any layer,
passed it with its margin of 15 %. The ECO stage now puts an
``sg13g2_antennanp`` beside each input pin that ``eco_diodes`` lists and
routes its net again (commit 6ba0d19); the list holds
``load_slew7672/A``. In the working build the stage added the one diode,
two fill cells gave way and no other cell moved; the flow's final timing
stayed at +0.091 ns of setup and +0.103 ns of hold, and the strict deck's
worst gate then read 169.9 at the top (Metal5) and 169.8 in the lane
(Metal4).

From a clean checkout of commit 6ba0d19 with an empty build folder, on six
threads, ``make signoff`` passed: both levels ended SIGNOFF PASS (lane 30
passed, top 31 passed), and all 16 own checks passed. Its top DEF equals by
SHA-256 the one of the working build, laid out on eight threads, and its
lane DEF that of run 27. The top's figures are given in the following table,
with the fifth candidate's (run 28) beside them.

==================================  ===============  ===============
Figure                              Run 28           Run 29
==================================  ===============  ===============
Setup slack, slow corner (ns)       0.232            0.134
Hold slack, fast corner (ns)        0.093            0.102
Power, workload (mW)                99.73            99.71
Workload energy (nJ)                40,224.3         40,216.1
IR drop (% of the supply)           0.52             0.51
Synthesized cells                   29,417           29,481
Cell area (um2)                     637,244          641,971
Mutants, all and control            26 of 30,        27 of 30,
                                    15 of 20         15 of 20
Strict antenna deck, worst gate     169.6 (Metal5)   169.9 (Metal5)
Port register spread, slow (ns)     0.062            0.357
==================================  ===============  ===============

The worst setup path at the slow corner runs from
``u_read_xbar.bank_data[3]`` into ``u_snapshot_fft.result_b[15]``, and the
worst hold path at the fast corner from ``u_snapshot_fft.result_hold[38]``
into bank 3's SRAM. The sign-off set bank 2's read enable stuck at 1 aside
again (it changes only the SRAM's idle reads), which it had left a survivor
in run 28, so the top catches 27 of 30. The lane's figures are those of run
27.

The port registers' spread at the slow corner rose from 0.062 to 0.357 ns,
within the sign-off's 0.5 ns: ``u_result_writer.pk_credit[3]`` arrives at
3.094 ns against a mean of 2.737 ns, and the flow's clock report gives the
block's registers 2.619 to 3.083 ns (run 28: 2.621 to 2.791). The latest
registers hang under one branch of the tree (``clkbuf_6_4_0_clk``, an
``sg13g2_buf_2``, then ``clkbuf_9_4_0_clk``, an ``sg13g2_buf_1``), which the
tree builder made for the new netlist; the layout's scripts and settings up
to the tree are those of run 28. The lanes' clock offsets stay in their window (slow
-0.448 to -0.425 ns, fast -0.110 to -0.092 ns), the top's side of every lane
port group fits the budget at every instance (``scan_out`` 4.986 against
5.27 ns at ``u_lane0``), and both global routes of the top end at 0 at its
own seed and at seeds 2 to 5 (``make seed-check``).

Then, in the same checkout and build, ``signoff run --release`` ran on the
lane and on the top side by side, each with an ``--out`` of its own, while
``make signoff``'s own checks ran. Both ended SIGNOFF PASS (lane 30 passed,
top 31 passed); the top's run reads the lane's sign-off folder of ``make
signoff``, which neither release run wrote. ``make handoff`` passed, with a
manifest of 31 files and commit 6ba0d19 clean. The block's new reference pin
is ``u_code_gen.g_cache[2].cache_q[43]$_DFF_PP0_/CLK`` (slow -0.0 ps,
typical +4.5 ps, fast -0.1 ps from the mean); the lane's is unchanged.

5 Figures for the documents
===========================

``make wait-power``, ``make energy-windows`` and ``make energy-model`` ran
in the same checkout and build after ``make signoff``. The block waits at
13.047 mW (lane 2.267 mW, top without lanes 3.979 mW; run 28: 13.131 mW),
and one re-acquisition at the live rate takes 80,111.8 nJ (run 28:
80,284.8). The workload run's phase windows give the following energies
(nJ), from ``build/energy/model.txt``::

    window        length ns   cycles          top         lane        block
    capture       32037.012     4101        369.6         73.1        662.1
    transform    177035.544    22661       4346.4        403.3       5959.8
    ready          7663.572      981         26.7         17.5         96.5
    search       185003.784    23680       1329.1      11621.2      47813.9
    tail           1517.481      194          5.3          3.5         19.1
    whole run    403323.795    51625       5597.7       8654.6      40216.1

Timing on the kit's Liberty (integration notes, section 10): the sign-off's
own timing script of the slow corner in ``func`` mode, copied with the
standard cells' Liberty changed from the flow platform's revision 0.1.3 to
the kit's 0.1.4 and its output folder moved, and nothing else, on the
candidate's sign-off run. The block's worst setup slack, with the lanes
through their Liberty views, read -0.184 ns against 0.134 ns, with 7
endpoints below 0 in the script's slack listing, the worst from
``u_read_xbar.bank_data[3]`` into ``u_snapshot_fft.result_b[15]``; the
others end at ``u_snapshot_fft.result_a`` and ``result_b`` and at two bits
of ``u_code_gen.state``. The worst hold slack at that corner read 0.183 ns.
The lane, unchanged, keeps run 27's figures; the fast corner was not timed
on 0.1.4.

``make ci`` on a fresh clone of commit 6ba0d19 with an empty HOME, in a
folder of its own, gave 26 passed, 0 failed, in 24 minutes.

Excerpts of the clean run's log::

    SIGNOFF PASS search_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS picabo_acq: 31 passed; not applicable: frozen, rebuilt, faults
    PASS scan_out output func  latest 4.986 (u_lane0 scan_out, func) against 5.27,
         earliest 0.224 (u_lane0 scan_out, func) against -0.02
    near Ant.b_Metal5    ratio   169.9 of   200  in picabo_acq, gate (2604.505, 1261.300)-(2604.635, 1262.040)
    check_antenna_strict: PASS, 0 gate shapes at or over a limit, 146 from 75% of it
    handoff_manifest: 31 files, commit 6ba0d19e87cd (clean), build/handoff/manifest.txt
