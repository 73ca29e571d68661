============================
Run 13: mutants left open
============================

Run 10 left three survivors of the lane's draws and four of the top's without
a killing run or a proof. The mutant check of both levels was repeated on
commit 3db0930 with ``signoff run signoff/LEVEL.toml -j 3 --only
lock,design,bench,coverage,mutants``, and each survivor was taken up again. A
new testbench run, ``stagger`` (commit 9e2404f), now catches the top's
control mutant 92. The
other six are still open, and section 3 gives the reason for each. The RTL was
not changed.

1 Draws
=======

The draws did not move. The first runs left the survivors of the following
table, with the numbers of run 10. The saturation mutant of the butterfly is
the same comparison, now at line 199, and the lane's unreset ``code_credit``
is now number 104 of the control draw (103 in run 10). ``make
mutant-proofs`` was run again on this commit, and all four proofs and all
three faults gave their expected verdicts in 44 s.

===========  =======  ========  ======================================================
Level        Draw     Mutant    Change
===========  =======  ========  ======================================================
search_lane  all      0         ``butterfly.sv:199``, ``total > 32765`` in ``sum_out_re``
                                of ``u_butterfly_1``
search_lane  all      8         clock of the beat 5 clock gate of ``code_loader``
                                inverted
search_lane  control  92        ``peak_clear`` set on every cycle in ``ST_IDLE``
picabo_acq   all      5         ``test_mode`` of ``u_lane2``'s ``reset_sync`` stuck at 0
picabo_acq   all      7         stage-1 reads of ``snapshot_fft`` on every cycle
picabo_acq   control  92        ``g_fifo[0].valid`` shifts on a pop with a push
picabo_acq   control  108       ``u_lane2`` ``row[0]`` cleared while the loader waits
===========  =======  ========  ======================================================

The lane's control mutants 90, 99 and 104 and the top's control mutant 104
also survive in the check, and ``make mutant-proofs`` proves each of them
equivalent (run 10, section 2).

2 Request FIFO run
==================

Top mutant 92 drops an entry of lane 0's request FIFO when the FIFO holds
exactly five requests and one joins in the cycle in which the head leaves.
The FIFO grows only while its head waits for the bank, and the lane keeps at
most eight reads outstanding, so a fifth request finds room only once the
reads in flight have returned. A bank serves the lanes round robin, so the head waits at most three
cycles for the other three lanes. Five requests with a push and a pop together
therefore need a wait of three cycles, one grant and then a wait of one cycle.
In the existing runs lane 0 starts its fused pass 11 cycles before lane 1,
and it held at most four requests.

The needed order was found with a cycle model of the arbiter, the FIFOs and
the request sequence of ``product_port``. It comes when lane 0 starts its fused
pass some tens to a few hundred cycles after the other three, with an odd
Doppler bin.
The leading word then makes lane 0 ask for the same bank twice in a row at the
start of its upper half, which is the second wait. The new run ``stagger``
makes that order with the result port:

1. Twelve hypotheses are listed, and ``res_tready`` stays low from START on.
   The first round fills the lanes' result slots, and the second round waits
   for them.
2. 52,000 cycles after START one packet is taken, so lane 0 alone starts its
   third hypothesis (bin 333).
3. 11,601 cycles later three packets are taken, so lanes 1 to 3 start theirs.
   Their first fused passes then begin 141 to 163 cycles before the second
   fused pass of lane 0.

Every result is compared with the model. A sweep of the gap from 11,300 to
11,800 cycles in Verilator, with a probe in a scratch copy of
``bank_arbiter``, found the event three times a run at every gap of 1 mod 4
from 11,301 to 11,749 cycles, and at no other gap. The run sits in the middle
of that range, but an RTL change that moves the lanes' timing by a cycle can
lose the event, and nothing in the run shows that. The result port is
switched on the falling edge in this run, because a change on the rising edge
raced with the update of ``res_tready``, and the two simulators then let the
lanes go one cycle apart.

The run was checked as given in the following table.

=============================================  ===============  ===================================
Build                                          Simulator        Result
=============================================  ===============  ===================================
RTL                                            Verilator        BENCH PASS, 115,220 cycles, 1.1 s
RTL                                            four-state       BENCH PASS, 115,220 cycles, 22 s
Sign-off mutated copy, ``+signoff_mutant=92``  Verilator        BENCH FAIL
Sign-off mutated copy, no mutant               Verilator        BENCH PASS
RTL with the mutation by hand                  Verilator        BENCH FAIL
RTL with the mutation by hand                  four-state       BENCH FAIL
=============================================  ===============  ===================================

The mutation by hand makes the shift of ``valid[4]`` in lane 0's FIFO take
place on every pop, with or without a push. The mutated copy is the one of
the final top run, whose mutant check then lists mutant 92 as caught by
``test=stagger``. Each failing run ended with these lines::

    FAIL  tag e8 never answered within 240000 cycles
    SUMMARY 25 checks passed, 1 failed, 268040 cycles
    BENCH FAIL

Tag ``e8`` is the third hypothesis of lane 0, which waits for a read that the
FIFO lost. The bench now has twelve runs, the most that sign-off takes, so a
further run has to be folded into an existing one.

3 Survivors left
================

The following table lists the survivors that stay open, with the reason and
what was tried. All but the first change nothing that the top's ports can
show, as far as the reasons go. Each proof of that needs a large part of a
level behind a model of the traffic that it gets, and the jobs of that kind
in run 10 ended without an answer (run 10, section 4). One of them was
repeated with a longer budget and ended the same way, so these five are not
proved.

==============  ================================================  ================================================
Mutant          Reason                                            Tried
==============  ================================================  ================================================
lane all 0      A sum of exactly 32,766 needs both operands       Analysis only. No stimulus was found that puts
                within a few counts of full scale. In the last    a sum of 32,766 in butterfly 1 and keeps the
                inverse stage such a value saturates the power    change up to a reported peak.
                (65,535 from 8,192 up), so it never shows. From
                an earlier stage the change of one count halves
                at every later stage, and the rounding keeps it
                about half the time, so it rarely reaches the
                main or the second peak. The mutant is not
                equivalent.
lane all 8      The beat register loads half a cycle early, and   Nothing new. The proof of run 10 behind a
                under the code credits no beat is read in the     sender with credits gave no answer in 600 s.
                cycle in which it is written.
lane control    The tracker's invalid entries differ, but two     Nothing new. Both jobs of run 10 gave no
92              cycles of sums drop them, and ``pk_`` loads only  answer in 600 s.
                after a whole pass.
top all 5       Lane 2 leaves a test-mode reset two edges after   The ``reset`` run already ends with a reset in
                the top and the other lanes. Every lane input is  test mode. A run cannot show the mutant,
                a register of the top that reset clears, and      because the lanes see no input until a
                none changes before a START in ``READY``,         search. A proof needs ``test_mode`` free,
                thousands of cycles later.                        which the mutant proofs hold at 0.
top all 7       Each extra read either loses to the write on its  Nothing new. The equivalence check compares
                bank or reads the raw word that the bank output   the SRAMs at their pins, where the reads
                already holds, which is not yet overwritten.      differ.
top control     The loader waits only at a beat boundary, where   ``code_loader`` behind a sender that keeps to
108             ``row`` is even, as long as the sender keeps to   two group credits and starts only an idle
                its credits.                                      loader, with 1,200 s on three threads. No
                                                                  answer after 320 s (see below).
==============  ================================================  ================================================

The job for top control mutant 108 restated the mutant as ``row[0]``
cleared in every cycle without ``start`` or ``advance``, and compared
``code_loader`` so changed with the unchanged one, both behind the harness's
``reset_sync`` and a sender model. The sender sends a group of four beats
when it holds one of two group credits, takes a credit back one cycle after
``code_credit``, and gives ``start`` only to an idle loader. It ran through
``tools/mutant_eq.sh`` with the keys of ``make mutant-proofs``, a budget of
1,200 s and three threads. After 320 s the equivalence checker gave up its
search for a relation between the registers, and its bounded search from
the reset found no run in which the two designs differ. The verdict is kept
with the tools' log excerpts. The harness was not kept, since a proof that
gives no answer would fail ``make mutant-proofs``.

4 Result
========

The following table gives the mutant figures of the first runs and of the
final runs, both with ``--only lock,design,bench,coverage,mutants -j 3``. The
final runs were made on the working tree of commit 9e2404f before two
comments of its testbench were reworded.

===========  =======  ===============  ===============  ==========================================
Level        Draw     Before           After            Caught, proved or left
===========  =======  ===============  ===============  ==========================================
search_lane  all      28 of 30, 93 %   28 of 30, 93 %   0 and 8 left
search_lane  control  16 of 20, 80 %   16 of 20, 80 %   90, 99, 104 proved; 92 left
picabo_acq   all      28 of 30, 93 %   28 of 30, 93 %   5 and 7 left
picabo_acq   control  17 of 20, 85 %   18 of 20, 90 %   92 caught; 104 proved; 108 left
===========  =======  ===============  ===============  ==========================================

Sign-off counts a proved survivor as survived. Coverage did not move, with
99.40 % of lines and 99.36 % of branches on the lane and 99.69 % and 99.60 %
on the top. The bench times are the sums of the simulator's wall times in
each bench check, taken while other jobs shared the machine, and are given in
the following table.

=================================  ==============  ==============
Bench                              Before          After
=================================  ==============  ==============
Lane's bench check, Verilator      8.4 s, 11 runs  8.3 s, 12 runs
Top's bench check, Verilator       9.0 s, 11 runs  11.5 s, 12 runs
``stagger`` in both checks         -               1.1 s and 1.6 s
``make bench``, four-state         not measured    159 s, 12 runs
=================================  ==============  ==============

``stagger`` took 22 s of the four-state total, as long as ``dispatch``.
