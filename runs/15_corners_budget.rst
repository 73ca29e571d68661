==================================================
Run 15: sign-off corners, lane budget and overflow
==================================================

The layout flow of release 1.0 timed its slow corner on the nominal
extraction, laid the top out against the lane's own timing view and left
global routing over capacity at both levels. Run 15 changed the flow on all
three counts, from commit d41af8d to commit b37372e, with every layout built
by ``make route`` on six threads. The layouts of commit b37372e are those of
release 1.1 (the run 16 record), equal by their DEF files.

1 Flow on the sign-off's corners
================================

The sign-off extracts each level once and scales the capacitance unit of the
SPEF by 1.12 at the slow corner and by 0.88 at the fast one. The flow now
does the same in its repair on extracted wires, its final timing, the lane's
views and the flat timing, and the ECO's timing repair extracts with extraction
rules whose capacitance is scaled by 1.12. After that repair, a pass on each
corner's own capacitance buffers or sizes every driver over 90 % of its load
or slew limit and pads the ends that miss hold, and the touched nets are
routed again.

The flow's figures and the sign-off's slack and electrical checks are given
in the following table, on the layouts of release 1.0 read as the flow read
them then (nominal) and at the sign-off's scale, and on the layouts of this
run. Setup is at the slow corner, load is the worst driver's capacitance as a
share of its limit at the slow corner (ns, %).

===========  ========================  ===========  ==========  ==========  ======
Level        Layout and reader         Setup, slow  Hold, slow  Hold, fast  Load
===========  ========================  ===========  ==========  ==========  ======
Lane         1.0, flow, nominal        +0.185       +0.165      +0.072      72.5
Lane         1.0, flow, scaled         -0.257       +0.156      +0.071      79.8
Lane         1.0, sign-off             +0.112       +0.257      +0.108      79.8
Lane         run 15, flow, scaled      +0.126       +0.219      +0.076      42.0
Lane         run 15, sign-off          +0.489       +0.286      +0.099      44.4
Top          1.0, flow, nominal        +0.567       +0.301      +0.096      54.9
Top          1.0, flow, scaled         +0.319       +0.283      +0.097      53.9
Top          1.0, sign-off             +0.533       +0.361      +0.080      49.3
Top          run 15, flow, scaled      +0.154       +0.316      +0.089      87.0
Top          run 15, sign-off          +0.202       +0.366      +0.081      85.4
===========  ========================  ===========  ==========  ==========  ======

Read at the sign-off's scale, the flow agrees with the sign-off on the worst
load (79.8 % against 79.8 % on the lane of release 1.0), but its setup reads
0.37 ns worse on the lane and 0.21 ns worse on the top. The figures were not
brought within 0.02 ns. Two causes were measured on the lane's worst path,
the address of ``u_wm0`` from ``u_product_port.tag_read[1]``:

* The flow's extraction gives more capacitance than the sign-off's with the
  same rules. Over the 2,810 nets of more than 20 fF it reads 1.017 times the
  sign-off's at the median, 0.978 at the 1st percentile and 1.129 at the
  99th, and 1.036 times over all nets.
* The flow's timer gives more delay than the sign-off's on the same
  parasitics. With the sign-off's own SPEF of the slow corner, it put the
  path at -0.092 ns against the sign-off's +0.112 ns, 2 to 3 % more on each
  stage.

The flow therefore repairs to a pessimistic reading, which the layouts of this
run carry as extra margin at the sign-off: the lane's setup rose from +0.112
to +0.489 ns there, where its flow figure is +0.126 ns. On the top the flow
reads 0.048 ns low. The worst load reads 87.0 % of its limit in the flow and
85.4 % at sign-off on the top (the output of ``u_bank2`` at bit 18), and
42.0 % and 44.4 % on the lane. The figures of this run come from the
sign-off runs of release 1.1 on the same layouts.

Trial V11 of run 12 failed the sign-off's load limit with ``rebuffer5560`` at
316.4 fF against 300 fF, after the ECO's hold repair. That driver no longer
exists in the top of this run, and no driver of either level is over 90 % of
its limit in the flow.

2 Top: global-route overflow
============================

The changes of trial V11 (run 12 record, section 2) were brought back:
two-cut rail stacks at every second rail, padded return multiplexers and the
banks' hub-side edges on the router's 7.2 um gcell lines. The route check now
reads the overflow of the route after repair and antenna diodes, from which
detailed routing starts, from the congestion report that the router writes
there, as well as that of the first route, and fails unless both are 0. The
trials are given in the following table, each at the top's first global route
and after repair.

=====  ======================================================  =====  ======
Trial  Change (each keeps the rows above it, unless marked)    First  Repair
=====  ======================================================  =====  ======
W1     V11 on the flow of section 1                            1      2
W2     The banks' corridor-side edges on gcell lines too       1      4
W3     W2, first route with 100 rounds in place of 50          1      4
W4     W2, nets wider than a bank held to Metal5 and above     1      2
W5     W2, Metal3 holding back 0.2 in place of 0.3             1      7
W6     W2, hub corners at the corridor's ends at 60 % density  0      3
W7     W6, up to four more incremental routes after repair     0      1
W8     W7, Metal3 holding back 0.25                            0      0
W9     W8 with the lane of section 3                           4      3
W10    W9, rail stacks at every fourth column                  1      1
W11    W10 without the hub-corner density limit                0      0
W12    W11 with the lane's antenna margin of section 5         4      3
W13    W12, first route without timing weights                 1      1
W14    W13, the lane's budget views of section 4               0      1
=====  ======================================================  =====  ======

The reasons and results were these.

* W1 left one Metal3 edge at the upper right corner of ``u_bank2``, where
  the bank's top edge stood 4.14 um into a gcell row. W2 put the lower banks'
  top edges and the upper banks' lower edges on gcell lines as V11 had done
  for their hub-side edges. The edge moved to the hub's corners.
* W3 gave the first route more rounds. It stopped at the same edge after 22
  of 100, so the router was not cut short.
* W4 held the 561 nets wider than a bank to Metal5 through TopMetal2, as V5
  did. The router kept most of them where they were (Metal3's demand
  114,164 tracks against 113,992), and the figure did not fall.
* W5 gave Metal3 one more track a gcell. The router filled the added tracks
  and left more edges over after repair.
* W6 held the hub's cells to 60 % in 72 um at each corner where the corridor
  meets the hub, where they stood at 78 to 80 % against 65 % in the rest of
  it. The legalizer treated the limit as hard and emptied those corners, and
  the crowded cells stood at 91 to 96 % just beyond them.
* W7 ran the incremental route again while it left edges over, up to four
  times, which took the route after repair from 3 to 1. W8 left Metal3 12 of
  its 17 tracks a gcell in place of 11, and both routes were at 0.
* W9 brought in the lane of section 3, whose views moved the top's
  timing-driven placement. Its edges lay on TopMetal1 columns in the hub and
  in the right corridor. W10 fed each rail at every fourth column of its net,
  which halved the rail stacks that cut the columns' horizontal tracks.
* W11 took the density limit of W6 out, since it only moved the crowded
  cells, and gave 0 at both routes.
* W12 changed the lane's views by 10 fs on a few arcs, through the antenna
  repair of section 5, and the top's placement moved again, to 4 and 3.
  W13 routed the first route without timing weights.
* W14 is the flow of release 1.1. It kept 0 at the first route and left one
  Metal3 track after repair, beside the lower right corner of ``u_bank0``,
  where the corridor's nets turn up into the hub.

Variants of W13 and W14 that spread global placement further (overflow 0.03
in place of 0.05, density 0.62 in place of 0.66), that gave Metal5 one more
track (0.1 in place of 0.15), that gave Metal3 one more (0.2) or that routed
with timing weights gave 1 and 1, 0 and 1, 2 and 2, or 0 and 3. Across
the trials the top's figure moves by one to four tracks with any change that
moves its placement, down to 10 fs in the lane's views, and the router leaves
single edges at their capacity wherever they land. The row
``check_route/picabo_acq_overflow`` stays in ``signoff/pending`` with the
figure of W14. Detailed routing ends with no violation.

The edge of W14 is vertical and lies on Metal4. The VSS TopMetal1 column at
x = 1243.2 um takes both TopMetal1 tracks of that gcell column, and the stack
of the hub's VSS rail at y = 1262.52 um takes two Metal2 and two Metal4
tracks, which leaves 18 where other gcells of the hub have 22 to 25. Eleven
nets climb from the corridor along the bank's side there on 10 Metal4 tracks.
Taking the stacks off the columns within two gcells of the banks' hub-side
edges and counting one of TopMetal2's two tracks a gcell (the router counted
both, but left every gcell's TopMetal2 track empty where Metal3 or Metal5
was one over) gave 0 and 0 on this layout and in five of six placements
moved by small changes of density and overflow, and 2 and 2 in the sixth.
Since the left corridor's Metal3 and Metal5 stay at capacity along their
whole length, neither change was kept. The same study found that a route
which leaves no overflow makes the router write the edges of an earlier
route into its congestion report, so that the figure after repair can read
too high. On W14 every incremental route still leaves the edge, so its
figure of 1 stands.

3 Lane: global-route overflow
=============================

The lane's ten earlier trials reached 1 at best (V6 of run 12, two-cut rail
stacks and half the straps). Its first global route also ended only after the
router's last resort of routing upper layers off their tracks, which the
router announces with a warning. The trials of this run are given in the
following table, on four threads and judged at 5_1_grt.

=====  ======================================================  =====  ======  ==========
Trial  Change                                                  First  Repair  WNS 5_1
=====  ======================================================  =====  ======  ==========
L1     V6 rebuilt                                              1      1       +0.539 ns
L2     L1, a 50 % placement limit in the mouth of the channel  1      0       -0.297 ns
       between ``u_wm2`` and ``u_wm3``, and 30 memory ties
       placed under their pins
L3     L2, ties kept, routes kept on their tracks              0      0       +0.275 ns
L4     L3, the mouth limit made soft after global placement    0      0       +0.077 ns
L5     L1, routes kept on their tracks                         0      0       +0.483 ns
=====  ======================================================  =====  ======  ==========

On the clock-tree database of main, the route kept on its tracks gave 2
where the last resort gave 3. On V6's it gave 0 where the last resort gave 1,
so on that grid the last resort itself left the last edge. L5 is the lane of
release 1.1: the hook of its global-route stage keeps every route on its
tracks, and on six threads both routes are 0 and the last-resort warning no
longer comes. The mouth limit and the held ties of L2 to L4 added nothing
once the routes stayed on their tracks and cost setup slack, and were taken
out. The row
``check_route/search_lane_overflow`` was taken out of ``signoff/pending``.

4 Top's side of the lane budget
===============================

``make check-budget`` reads the revised delays of each port group from
Search Lane Port Budget, section 4, and the top's side of each port at each
instance from the six flat timing reports, and fails on a group outside its
budget. Four altered copies of the reports must fail first. On the layouts of
trial W9, with the top laid out against the lane's own view, 15 of 56
instance groups were outside. Beside ``rd_valid`` at ``u_lane2`` (3.58 ns
against 3.59 ns on that layout, 3.936 ns in release 1.0), the scan ports,
``hyp_credit`` and ``scan_en`` were over their maxima by up to 0.53 ns.

Holding each lane's request queue in the bank arbiter beside its
``rd_valid`` pin (trial W11 with the queues in the return boxes) cut
``rd_valid`` at ``u_lane2`` to 2.59 ns, but 22 groups stayed outside and the
top's routes rose to 11 tracks, so it was not kept.

The top's layout stages now read a budget view of the lane in place of its
own timing view (Picabo-ACQ Specification, section 10.6). Each budgeted port
checks and drives as its group's delays allow, counted from the lane's mean
clock arrival and less 50 ps, so that the top's repairs hold each port to its
budget. The top's cell derates of 1.05 late and 0.95 early are divided out of
the view's clock-to-output figures, which the first view left in, so that
``hyp_credit`` could not meet its 0.56 ns. With the budget views, 54 of 56
instance groups lie within the budget. The top's side of ``rd_valid`` at
``u_lane2`` is 3.385 ns. The flat timing record (Search Lane Port Budget,
section 5) gives every group at every instance.

``rst_n`` under test arrives 0.427 ns after the lanes' clock at ``u_lane0``
and ``u_lane1`` against its minimum of 0.48 ns. The top lays ``rst_n`` out
against a one-period bound with no hold check, as the functional mode times
it. A hold check on the lanes' ``rst_n`` in the flow's constraints took the
minimum to 0.810 ns, but its padding took the maximum to 13.690 ns against
12.58 ns, and a bound of 2.4 ns on the same paths left the top's setup at
-1.374 ns after the ECO's hold padding. The bound failed because the lane's
view puts a setup check of 1.8 to 3.7 ns on ``rst_n``, which the bound
loses. A third trial timed ``rst_n`` in the flow from the clock edge, as the
test controls are, and gave it a setup check in the budget view from its
maximum under test (2.58 ns after the 10 ns of the tester). ``rst_n`` then
fit at every instance (earliest 0.653 to 0.676 ns, latest 12.331 ns), the
top met timing at +0.116 ns and both of its global routes were at 0. But
``scan_en``, whose maximum under test no stage of the flow checks, moved to
14.182 ns against 13.90 ns at ``u_lane3``. Holding ``scan_en``'s maximum the
same way put it at 13.577 ns, but moved the whole layout and left ``pk_``
inputs and ``scan_out`` 0.04 to 0.07 ns over their maxima and the top's setup
at -0.022 ns. None of these was kept, and the row
``check_budget/rst_n_input_capture_shift`` is in ``signoff/pending``. The
third trial is the likely way to close it, once the test controls' maxima are
held without moving the rest.

5 Antenna margin
================

The ECO's last step now repairs antennas with a margin of 15 % on the final
wires. The earlier repairs keep 10 % only up to detailed routing, and the
worst gate of release 1.0 stood at 198.8 of 200 on the strict deck. On the
layouts of trial W12 the strict deck gave 169.9 at the top (Metal5, at the
block's west edge) and 167.5 in the lane (Metal3). The release's figures are
given in the run 16 record.

6 Not checked
=============

The trials of sections 2 and 3 were judged at global route, and only W14 and
L5 went on to sign-off, as release 1.1. The lane's trials ran on four threads.
The static drop of the new grids (half the lane's straps, two-cut stacks, the
top's rails fed at every fourth column) is checked by the sign-off and
``make check-ir-sum`` in release 1.1 only.
