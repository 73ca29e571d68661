===========================
Run 10: mutant survivors
===========================

Sign-off run 06 left seven survivors in the lane's draws and five in the
top's. Each was answered by a stronger testbench run, by an equivalence proof
of the mutated RTL against the unchanged RTL, or is listed below with the
reason why neither was reached. The RTL was not changed.

1 Stronger runs
===============

Two lane survivors needed a hypothesis that a lane had not met before, at a
time the existing runs never reached.

``lane_ctrl.sv:114``, where ``pk_second`` loads outside ``ST_SEND`` instead
of in it, sends the second peak of the lane's previous hypothesis whenever a
result waits in ``ST_SEND`` for its ``pk_`` credit. The backpressure run
makes every lane wait like that, but its second round repeated the first
round's hypotheses, so the stale value was also the right one. The second
round now starts 64 chips later than the first, and its results are still
compared with the model.

``product_port.sv:145`` loses the leading-word flag of a request in slot 7
of the read window. A leading word is issued only for odd Doppler bins, and
each odd pass moves the window by two slots, so the fault shows from a lane's
fourth odd pass on. The dispatch run now uses odd bins for all nine
hypotheses, so a lane that takes two of them reaches its fourth odd pass.

Both changes were first run against the sign-off's mutated netlist, built
with the new testbench. Mutant 106 failed the backpressure run on the tags of
the second round (``tag c4 result: 81c400a4 00003658 0000013b``, model
second 432), mutant 107 failed the dispatch run from tag 94 on, and both runs
passed with no mutant.

2 Proofs
========

Three survivors lose a reset. ``make mutant-proofs`` restates each in RTL
(``scripts/mutate_rtl.py``), synthesizes the mutated module and compares it
with the unchanged RTL, both inside a module of ``tests/mutants/harness.sv``
that puts a ``reset_sync`` in front, as the lane does. A lost reset is
written as a plain flip-flop with the mutant's next-state logic.

``product_port`` with ``upper_word`` unreset is equivalent at its own ports,
because ``fetch_start`` clears the register before ``active`` lets it reach
``rd_addr``. ``hyp_credit`` and ``code_credit`` unreset are not equivalent at
the lane's ports. When ``rst_n`` falls in a cycle in which one of them pulses,
the pulse stays until the next edge, where the lane's outputs must already be
0. The top's capture registers (``credit_in`` in ``acq_sequencer`` and
``code_gen``) are cleared by the same ``rst_n`` at once, so the harness
compares the capture register instead of the port, and both are equivalent
there. Compared at the port, the equivalence checker found exactly that pulse, and without the
synchronizer it found a reset shorter than one cycle that left a credit behind.

Each proof must also find two faults of the same kind. ``upper_word`` unreset
and no longer cleared at ``fetch_start`` differs at ``rd_addr[0]``, and
``hyp_credit`` held through a reset differs at ``credit_in``. The proofs run
in 30 s on one thread and are a CI step. The verdict lines are kept with the
tools' log excerpts.

The proofs hold ``test_mode`` at 0, take an edge at the end of a reset as
before the release, and start from a reset of 4 cycles. A reset in test mode,
where ``rst_n`` passes the synchronizer, is not covered by them.

The mutant run of the final layouts (run 11) left mutant 99 of the lane's
control draw, which drops ``item_sum.valid`` from the engine's ``busy``, the
enable of the datapath clock gate. The item pipeline is a plain delay line of
the issued item, so an item reaches ``item_sum`` five cycles after its issue.
In ``ST_FORWARD``, ``ST_FUSED`` and ``ST_DRAIN`` the state alone holds
``busy`` high, and the engine cannot leave them for ``ST_IDLE`` within five
cycles. The engine reaches ``ST_IDLE`` only after the last item of inverse
stage 10, and the item issued in the cycle before it is then in
``item_result``. ``busy`` is therefore the same in every cycle, and with it
every edge of the gated clock, whatever the latch samples.

The proof (module ``fft_engine_busy``) compares ``busy`` alone. It decodes the
pass state and the item valid bits, which run on the free clock and depend on
no datapath value, and it is the only signal that the mutant changes. The
proof passes in 1.5 s with synthesis. Its fault, ``busy`` without
``item_result.valid``, differs at ``busy`` in the cycle after the last item
of a pass leaves ``item_sum``. With the two new jobs the target takes 36 s.

3 Result
========

The following table gives the mutant figures of sign-off run 06 and those
after the change, from ``signoff run`` of each level with ``--only
lock,design,bench,coverage,mutants -j 3``. The draws did not move.

===========  =======  ===============  ===============  =====================================
Level        Draw     Before           After            Caught, proved or left
===========  =======  ===============  ===============  =====================================
search_lane  all      28 of 30, 93 %   28 of 30, 93 %   0 and 8 left
search_lane  control  15 of 20, 75 %   17 of 20, 85 %   106, 107 caught; 90, 103 proved; 92 left
picabo_acq   all      28 of 30, 93 %   28 of 30, 93 %   5 and 7 left
picabo_acq   control  17 of 20, 85 %   17 of 20, 85 %   104 proved; 92 and 108 left
===========  =======  ===============  ===============  =====================================

Sign-off counts a proved survivor as survived, so the figures stay where
they are for the three proofs. Coverage did not move: 99.40 % of lines and
99.36 % of branches on the lane, 99.68 % and 99.60 % on the top. The eleven
runs took 9.5 s together in the lane's bench check and 8.4 s in the top's,
against 8.1 s and 8.7 s before. All eleven runs also pass in the four-state
simulator (``make bench``), the dispatch run in 20 s.

4 Survivors left
================

The following table lists the survivors that neither a run nor a proof
settled. Run 13 later caught top control mutant 92 with the ``stagger`` run
and gives the state of the other six (Run 13: mutants left open, section 3).

==============  =================================================  ==========================================
Mutant          Change                                             Reason
==============  =================================================  ==========================================
lane all 0      ``butterfly.sv:178`` saturation bound 32,765       The butterfly is being changed, so the
                instead of 32,767                                  draw may move. Only a sum of exactly
                                                                   32,766 or 32,767 in butterfly 1 shows it.
lane all 8      beat 5 clock gate of ``code_loader`` on the        The beat register loads half a cycle
                inverted clock                                     early, and under the code credits no beat 
                                                                   is read in the cycle it is written. The
                                                                   proof behind a sender with credits found
                                                                   no answer in 600 s.
lane control    ``peak_clear`` on every idle cycle                 The tracker's invalid entries differ,
92                                                                 but two cycles of sums drop them, and
                                                                   ``pk_`` loads only after a whole pass, so
                                                                   no bench sees it at the lane's ports.
                                                                   ``lane_ctrl`` and the tracker, behind a
                                                                   model that holds ``power_busy`` until two
                                                                   sums follow the hypothesis, gave no
                                                                   answer in 600 s, in the equivalence
                                                                   check and in a property check of the
                                                                   same pair.
top all 5       ``u_lane2`` synchronizer bypass stuck off          Lane 2 leaves a test-mode reset two
                                                                   edges after the top, which sends a lane
                                                                   nothing before ``SEARCH``. Only the whole
                                                                   top shows this.
top all 7       stage-1 reads of the shared transform on every     Each extra read either loses to the write
                cycle                                              on its bank or reads the raw word already
                                                                   in the bank output, which is not yet
                                                                   overwritten. The equivalence check
                                                                   compares the SRAMs at their pins, where
                                                                   the reads differ.
top control     ``g_fifo[0].valid[4]`` shifts on a pop with a      It needs five requests in lane 0's FIFO
92              push                                               and a push and pop together. Lane 0's
                                                                   FIFO held at most four in the convoy run
                                                                   over 512 combinations of Doppler bins,
                                                                   and at most three in the other runs.
top control     ``u_lane2`` ``row[0]`` cleared while the loader    The loader waits only at a beat boundary,
108             waits                                              where the row is even, as long as the
                                                                   sender keeps to its credits. The proof
                                                                   behind a sender with credits found no
                                                                   answer in 600 s.
==============  =================================================  ==========================================
