=========================================
Run 17: top route and reset under test
=========================================

Release 1.1 as first cut (commit 936325d, the run 16 record) left two of the
project's own checks open: the top's global route after repair stood at 1
track, and the top's side of ``rst_n`` under test arrived 0.427 ns after the
lanes' clock at ``u_lane0`` and ``u_lane1`` against the lane budget's minimum
of 0.48 ns. Run 17 closed both, from commit d152361 to commit dec47f3, with
every layout built by ``make gds`` on six threads in a folder of its own.
The lane's layout stayed as it was (its DEF equals that of release 1.1 as
first cut), so only the top changed.

1 The router's congestion report
================================

The figure after repair was read from the router's congestion report. The
router writes that report from the edges that it marks in the database, and
a route that leaves no edge over capacity wrote the marks of an earlier
route again. Each global route of the flow now starts with the marks
removed, and the per-route copy of the report is deleted before it is
written, so that a route without overflow reports none. The lane's layout
built with this change equals that of release 1.1 as first cut by its DEF
file, and reads 0 at both figures.

2 Trials
========

Every trial below carries the change of section 1 and the budget views of
section 3. The trials are given in the following table (tracks over capacity
at the first global route and after repair).

=====  ============================================================  =====  ======
Trial  Change                                                        First  Repair
=====  ============================================================  =====  ======
X1     no rail stacks on the supply columns within 14.4 um (two      1      1
       gcells) of the banks' hub-side edges, TopMetal2 counted at
       half its capacity
X2     X1, and 100 rounds for the router's rip-up instead of 50       1      1
X3     X1, and Metal3 keeping 13 of its 17 tracks a gcell (was 12)    0      0
X4     Metal3 at 13 tracks alone, without X1's changes                1      1
=====  ============================================================  =====  ======

Trial X1's first route left one Metal3 edge over at the last gcell of the
left corridor under the lower right corner of ``u_bank0`` (x from 1,224.0 to
1,231.2 um, y from 1,252.8 to 1,260.0 um), where the corridor's nets turn up
into the hub, and its route after repair one edge in the hub beside the
corner of ``u_bank1`` (x from 1,670.4 to 1,677.6 um, y from 1,123.2 to
1,130.4 um). The router's log of the first route shows the overflow falling
to 1 track by its fifteenth round of rip-up and staying there, and it ended
in round 17 of 50, with the note that the edge over its adjusted capacity
still had free tracks. Trial X2 gave the router 100 rounds: it ended in the
same round with the same figures, so more rounds were not the cure. Trial X3
gave Metal3 one more track a gcell everywhere, and both routes ended at 0.
Trial X4 shows that the extra Metal3 track alone did not suffice on the
layout without X1's changes. TopMetal2 carries almost no signal wire: its
global routes take 311 of its 71,166 counted tracks in X1 (0.44 %) and 301
in X3 (0.42 %), with its adjustment at 0.5 in both.

Trial X3 was built again with the global placer's random seed set to 2, 3, 4
and 5 in place of its default. All four routes read 0 at the first route
and 0 after repair. The placements of seeds 2, 3 and 5 were compared with
X3's and differ from it (that of seed 4 was not kept), so the result does not
rest on one placement. The same layout on four and on eight threads
equals that on six.

Trial X3 is the layout of commit dec47f3. Its detailed route and the ECO end
with no violation.

3 ``rst_n`` and ``scan_en`` in the layout
=========================================

The layout now times ``rst_n`` from the clock edge, as it already timed the
test controls, and the lane's budget views give ``scan_en`` and ``rst_n``,
the two inputs that only the test modes time, a setup check at the group's
maximum less the tester's input delay of 10 ns (Picabo-ACQ Specification,
sections 10.6 and 10.7). The run 15 record found that holding ``rst_n``'s
minimum moved ``scan_en``, whose maximum no stage checked, over its maximum;
both maxima are now checked in every layout stage.

A first build kept the hold check of ``rst_n`` off the top's own registers.
Without that exception the layout is the same, by its DEF file, so the
constraints carry none: recovery and removal at the top's own registers are
timed in the layout as under test.

The top's side of the two groups on the layout of commit dec47f3 is given
in the following table (``make check-budget``, ns).

===============  ======================  =======  =====================  =======
Group            Latest                  Maximum  Earliest               Minimum
===============  ======================  =======  =====================  =======
``scan_en``      12.800 (``u_lane0``)    13.90    0.860 (``u_lane2``)    0.65
``rst_n``        12.130 (``u_lane3``)    12.58    0.594 (``u_lane2``)    0.48
===============  ======================  =======  =====================  =======

Every one of the 16 lane port groups fits at every instance. The nearest to
its maximum is ``scan_out`` in functional mode, 5.221 ns at ``u_lane2``
against 5.27 ns.

4 Views one corner a session
============================

Each timing view of the lane is written in a session that loads only its
own corner, so that the fast view does not take the slow clock-to-output.
On the views of this run the first row of the fast view's ``rd_valid``
table reads 0.914 to 1.461 ns, that of the slow view 2.400 to 3.702 ns, and
the hand-off's read-back checks that every output's fast clock-to-output lies below 0.8 of the slow
one.

5 Clock tree
============

The top's clock tree of the layout of commit dec47f3 is longer than that of
the first cut of release 1.1. Its flow report after the tree stage gives the
arrival at the top's own registers at the slow corner as in the following
table (ns), for the first cut (commit d152361), for commit dec47f3 without
the budget views' checks of section 3 (that commit's tree with commit
139123e reverted), and for commit dec47f3.

============================================  ==============  =====
Layout                                        Range           Mean
============================================  ==============  =====
First cut of release 1.1                      1.939 to 2.088  1.986
dec47f3 without the checks of section 3       1.832 to 2.013  1.882
dec47f3                                       2.147 to 2.478  2.269
============================================  ==============  =====

The tree grew with the checks of ``scan_en`` and ``rst_n`` in the layout,
not with the grid or routing changes. How those checks lengthen the tree
(both nets reach every register of the top) was not analysed. The
sign-off's mean arrival at the top's port registers is 2.544 ns at the slow
corner, against 2.155 ns in the first cut, and the spread there 0.277 ns
against the limit of 0.5 ns.

6 Flow figures
==============

The flow's final timing of the top on its scaled extraction reads +0.330 ns
of setup and +0.069 ns of hold (+0.154 ns and +0.089 ns on the layout of
release 1.1 as first cut). The sign-off's figures of the layout are those
of the release run (the run 18 record).
