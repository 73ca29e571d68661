===============================================================
Run 28: a command behind rejected packets at the sample port
===============================================================

A RELEASE, or a START with release on an empty list, that came right behind
rejected packets changed the phase at the sample port one or more cycles
after its last word, so that a beat with ``smp_tuser`` in that time was
discarded and the snapshot lost. This run mended the command parser, added
testbench cases, laid out the top again from the new netlist with the lane
unchanged, and signed it off from a clean checkout (section 4).

1 Fault and cause
=================

The testbench cases of section 3 show the fault on the parser of commit
c166dd5. With the sequencer in ``READY`` holding a snapshot, two or three
one-word packets of unknown types sent right before a RELEASE, or before a
START with release on an empty list, left a beat with ``smp_tuser`` = 1 at
E + 1 discarded, and no capture started, with ``res_tready`` at 1 and with
``res_tready`` held at 0 alike. Each run stops at its first failing check,
so the later spacings were not run on that parser. By the cause below, the
beats are judged in ``READY`` until the STATUS ahead of the command has
entered the parser's slot, which a host that holds ``res_tready`` low can
put off for as long as it holds it. Picabo-ACQ Interfaces, sections 4.1,
5.1 and 5.2 require the capture to start with the beat at E + 1.

The capture writer judges a beat by ``phase_idle_next`` of the sequencer,
which counts a RELEASE or an ending START only in the cycle in which the
parser acts on it. The parser holds a rejected packet's last word in its
head register while its STATUS slot in the result writer is full, and
``cmd_tready``, a flop set from the head and skid registers' occupancy
alone, let the next word into the skid register behind it. A command
there acted only once the STATUS ahead of it had entered the slot. Run 27's
record described this case with a host that holds ``res_tready`` low; it
also occurs with ``res_tready`` at 1, since the slot stays full for the
cycles that a STATUS takes to leave it.

2 Mend
======

``cmd_tready`` is now set from ``status_ready && !status_valid``, the
parser's STATUS slot empty and not being filled (commit 7b973a4). It falls
at the edge after the parser acts on a rejected packet's last word and
stays low while that STATUS is pending. A word is then transferred only
into a head register that the parser empties in the same cycle, so every
word but a rejected packet's last word is acted on in the cycle after its
transfer, and a command changes the phase at the next edge whatever was sent
ahead of it. The skid register could no longer fill and was removed with
its clock gate. An assertion in the RTL, ``head_free_at_accept``, checks in
every run that no word is admitted into a busy head; on a copy whose
``cmd_tready`` was held at 1 it fired in the ``commands`` run (simulator).

``cmd_tready`` is now 0 only while a STATUS from the parser is pending and
in the first cycle that it stands on ``res_``, within the rule of
Picabo-ACQ Interfaces, section 5.1, which now says so. The sentence of
section 5.2 that let such a command wait for the STATUS was removed.

3 Testbench
===========

The task ``rejects_then_release`` sends two or three one-word packets of
unknown types back to back, then a RELEASE or a START with release on the
emptied list, and a beat with ``smp_tuser`` at E + 1, E + 2, E + 3 or
E + 4, where E is the edge of the command's last word. ``res_tready`` is 1
throughout, or 0 for the case's first 30 cycles. The beat must start the
capture; the case then finishes the capture, checks the STATUS words in
order and waits for ``READY`` with a START on the empty list (commit
616357d). The eight arrangements close eight runs that end in ``READY``,
before their last case, each at the four spacings, as the following table
gives.

================  ====================  ===================  ============
Rejected packets  ``res_tready``        Command              Run
================  ====================  ===================  ============
2                 1                     RELEASE              convoy
3                 1                     RELEASE              single
2                 1                     START, empty list    offset
3                 1                     START, empty list    spectrum
2                 0 for 30 cycles       RELEASE              dispatch
3                 0 for 30 cycles       RELEASE              backpressure
2                 0 for 30 cycles       START, empty list    peaks
3                 0 for 30 cycles       START, empty list    stagger
================  ====================  ===================  ============

On the parser of commit c166dd5 all eight runs fail at their first case
(beat at E + 1 discarded, no capture); the other four runs, which hold no
new case, were not run on it with the new testbench. With the mend all
twelve pass (simulator). The twelve runs took 207 s on the
simulator, one after another, before the cases and 248 s with them. The
sign-off's bench check took 340 s in the clean run of section 4, beside
other checks, against 193 s in run 27's.

4 Layout and sign-off
=====================

The top was synthesized again (29,425 cells in the layout flow's count,
29,417 in the sign-off's, against 30,099) and laid out with the lane
unchanged. Without the eleven sized cells of run 27, whose names the new
netlist lacks, the flow's final timing read +0.049 ns of setup and
+0.101 ns of hold, so ``eco_sizes`` is empty and the old list is kept
outside the build in ``flow/picabo_acq/eco_sizes_89c9bbe.tcl`` (commit
358bceb). The top DEF was the same at six and eight threads.

``make signoff`` of a clean checkout of commit 358bceb passed at the lane
(SIGNOFF PASS, 30 passed) and failed at the top on the record alone
(``synth_cells`` 29,417 against the recorded 30,099, outside its 2 %), and
its own budget check failed on the lanes' ``scan_out`` group: the top's side
read 5.343 ns at ``u_lane0`` and ``u_lane3`` against 5.27 (11.443 against
11.37 under test). Its other 15 own checks passed, the strict antenna deck
and the seed check among them. That run is not the candidate.

The paths from the lanes' chain outputs to the block's ``scan_out`` ports
carried hold pads from the global-route stage (on ``scan_out[7]`` a
``dlygate4sd2_1`` and a ``buf_1``, 0.62 ns at the slow corner), while the
flat timing's earliest figure for the group read 0.294 ns against the
budget's -0.02. The layout counts the ports from a register of the top,
which arrived 0.12 ns after the flat timing's reference, a lane register,
at the fast corner (1.188 against 1.065 ns), so it held the chain outputs
that much above the budget for hold; under the lanes' budget views its
setup repair was already short on the same outputs (-0.159 ns on
``scan_out[7]``) and could not take the pads back. Run 22's record
(section 3) found the same reference behind the outputs' latest figure.

The flow SDC now gives the chain outputs a minimum output delay of 0.1 ns
in the layout (0 in the sign-off's modes), commit b0388b5. A first try with
-0.1 ns, which tightens the requirement instead, read 5.293 ns and failed.
With 0.1 ns the flow's final timing reads +0.190 ns of setup and +0.100 ns
of hold, and ``check-budget`` passes (``scan_out`` 5.229 against 5.27,
earliest 0.213 against -0.02).

``make signoff`` of a clean checkout of commit b0388b5 passed at the lane
and failed at the top on the record alone (``synth_cells`` as before, and
``setup_slack_ns`` 0.232 against the recorded 0.069, outside its 2 % of the
period), and all 16 own checks passed. The top's rows of
``runs/signoff.csv`` were then renewed from a ``--record`` run on the same
layout in the working build of commit b0388b5 (commit 1a961bb), whose
other checks passed but ``levels``, since that build's lane sign-off
folder predates the parser change.

From a clean checkout of commit 1a961bb, which adds the renewed record of
the top (``runs/signoff.csv``, from a ``--record`` run on the same layout in
the working build) to commit b0388b5, with an empty build folder, on six
threads, ``make signoff`` passed: both levels ended SIGNOFF PASS (lane 30
passed, top 31 passed), and all 16 own checks passed. Its top DEF equals by
SHA-256 the one of the budget-check layout above, and its lane DEF that of
run 27. The top's figures are given in the following table, with the
fourth candidate's (run 27) beside them.

==================================  ===============  ===============
Figure                              Run 27           Run 28
==================================  ===============  ===============
Setup slack, slow corner (ns)       0.069            0.232
Hold slack, fast corner (ns)        0.097            0.093
Power, workload (mW)                100.05           99.73
Workload energy (nJ)                40,353.2         40,224.3
IR drop (% of the supply)           0.53             0.52
Synthesized cells                   30,099           29,417
Cell area (um2)                     645,413          637,244
Mutants, all and control            27 of 30,        26 of 30,
                                    15 of 20         15 of 20
Strict antenna deck, worst gate     169.2 (Metal4)   169.6 (Metal5)
==================================  ===============  ===============

The mutant draw is that of run 27 but for bank 2's read enable stuck at 1,
which run 27's sign-off set aside (it changes only the SRAM's idle reads)
and which is now a survivor: the analysis that sets it aside did not end in
the time it is given, in this run and in a function run on the RTL of
commit 7b973a4 alike (in run 27 it ended in 7 s). The bar of 26 is met. The lane's
figures are those of run 27. The strict antenna deck's worst gate inside
the lane reads 169.8, as before; the target of 180 is met. Both global
routes of the top end at 0 at its own seed and at seeds 2 to 5 (``make
seed-check``), the top's side of every lane port group fits the budget at
every instance (``scan_out`` 5.229 against 5.27 ns at ``u_lane0``), and the
lanes' clock offsets stay in their window.

Then, in the same checkout and build, ``signoff run --release`` ran on the
lane and on the top side by side, each with an ``--out`` of its own, while
``make signoff``'s own checks ran. Both ended SIGNOFF PASS (lane 30 passed, top 31 passed); the top's run
reads the lane's sign-off folder of ``make signoff``, which neither release
run wrote. ``make handoff`` passed, with a
manifest of 31 files and commit 1a961bb clean. The block's new reference
pin is ``u_code_gen.g_slot[2].key_q[99]$_DFF_PP0_/CLK`` (slow +0.0 ps,
typical -17.8 ps, fast -26.0 ps from the mean); the lane's is unchanged.

5 Figures for the documents
===========================

``make wait-power``, ``make energy-windows`` and ``make energy-model`` ran
in the same checkout and build after ``make signoff``. The block waits at
13.131 mW (lane 2.267 mW, top without lanes 4.063 mW; run 27: 13.421 mW),
and one re-acquisition at the live rate takes 80,284.8 nJ (run 27:
80,981.9). The workload run's phase windows give the following energies
(nJ), from ``build/energy/model.txt``::

    window        length ns   cycles          top         lane        block
    capture       32037.012     4101        366.6         73.1        659.1
    transform    177035.544    22661       4350.4        403.3       5963.7
    ready          7663.572      981         27.4         17.5         97.3
    search       185003.784    23680       1335.7      11621.2      47820.5
    tail           1517.481      194          5.4          3.5         19.3
    whole run    403323.795    51625       5605.8       8654.6      40224.3

Timing on the kit's Liberty (integration notes, section 10): the sign-off's
own timing script of the slow corner in ``func`` mode, copied with the
standard cells' Liberty changed from the flow platform's revision 0.1.3 to
the kit's 0.1.4 and its output folder moved, and nothing else, on a
sign-off run of the present layouts (the first clean run of commit b0388b5,
whose layouts are the candidate's). The block's worst setup slack, with the
lanes through their Liberty views, read -0.062 ns against 0.232 ns, with 4
endpoints below 0 in the script's slack listing, the worst from
``u_read_xbar.bank_data[128]`` into ``u_snapshot_fft.result_a[15]``. The
worst hold slack at that corner read 0.121 ns. The lane, unchanged, keeps
run 27's figures; the fast corner was not timed on 0.1.4.

The sign-off's closing notes now say to write a partition's timing view
for each corner in a session of its own. The flow already does: each of the
lane's and the top's Liberty views is written by a stage run of its own
with one corner's libraries loaded (``flow/search_lane/abstract.tcl`` and
``flow/picabo_acq/abstract.tcl``, one make target a corner).

``make ci`` on a fresh clone of commit 7b9eedf with an empty HOME, in a
folder of its own, gave 26 passed, 0 failed, in 26 minutes (20 in run 27;
the bench's runs are longer).

Excerpts of the clean run's log::

    SIGNOFF PASS search_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS picabo_acq: 31 passed; not applicable: frozen, rebuilt, faults
    PASS scan_out output func  latest 5.229 (u_lane0 scan_out, func) against 5.27,
         earliest 0.213 (u_lane0 scan_out, func) against -0.02
    check_antenna_strict: PASS, 0 gate shapes at or over a limit, 180 from 75% of it
    handoff_manifest: 31 files, commit 1a961bbdecac (clean), build/handoff/manifest.txt
