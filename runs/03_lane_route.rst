=====================================
Run 03: routing the lane to no shorts
=====================================

The lane was taken from placement through the clock tree, global route and
detailed route on the flow of commit 3925921, on six to eight threads. The
top was routed in the same way against the placed lane's views, to try its
pin access and power grid.

1 First route
=============

Global route left 12.3 % of the lane over capacity, worst at the pin edge of
``u_wm0`` and ``u_wm1`` and in the 80 um channel between them::

    Metal2      44126    21540   48.81%    0 /  9 /  931
    TopMetal1   22196    10178   45.86%    0 /  1 / 1660
    [INFO GRT-9011] Tightest area (547.2, 417.6) (576.0, 446.4) um: 155% ...

Detailed routing ran for 25 minutes and stopped with 12 shorts, all on Metal5
and TopMetal1 within 20 um of the pin edge of ``u_wm1``. Extraction then
refused the layout (RCX-0577). The lane's datapath band sits at 85 % after
detailed placement, so butterfly and delay-line cells spill below the lower
memories and their wires cross ``u_wm1`` on TopMetal1 and drop through the
Metal5 straps at its pin edge. Only 321 nets cross the lower memory row, but
the channel that should carry them was 77 % full of cells, and global routing
held back 65 % of Metal2 and 50 % of Metal3, which pushed the crossing wires
up to Metal5 and TopMetal1.

2 Changes tried
===============

Each change was judged at global route, and the promising ones were routed.
The following table gives the lane's figures. Overflow is the global router's
total, and the share of the die is the part over capacity.

=====  ===========================================  ========  =======  ============  =======================
Run    Change                                       Overflow  Share    WNS at route  Detailed route
=====  ===========================================  ========  =======  ============  =======================
r1     none                                         3,164     12.3 %   -0.407 ns     12 shorts, 25 min
E3     hold back 30 % of Metal2 and Metal3          2,286     13.7 %   -0.471 ns     not run
E1     no cells in the lower channel                3,191     7.6 %    -0.693 ns     not run
E4     E1 and E3                                    871       5.5 %    -1.194 ns     not run
E6     E3 and Metal5 memory straps at 53.76 um      2,167     12.3 %   -0.155 ns     about 100, stopped
E7     E6 and E1                                    1,279     5.8 %    -1.475 ns     0, in 36 s
F1     E7, synthesis at high effort, late +10 %     697       3.5 %    -0.993 ns     0
=====  ===========================================  ========  =======  ============  =======================

Slack at global route reads about 0.6 ns worse than after extraction. The
channel keep-out alone moved the hot spot to the bottom edge of ``u_wm1``,
and only the three changes together routed. Synthesis with its late delays
5 % over those of layout and at high effort gave 26,205 cells against 26,641,
and the least overflow.

3 Timing after the route
========================

On F1 the routing session reported -0.659 ns at the end, while a fresh
session on the saved database read +0.264 ns. After a repair on global-route
wires that session went on timing some nets on those estimates. Extraction
and the final report now run in a stage of their own.

Hold then read -0.324 ns on 156 memory inputs (``B_DIN`` of the four working
memories, ``A_DIN`` and ``A_ADDR`` of ``u_acc``), whose hold time is about
1 ns at the slow corner. The timing repair finds no miss there, because it
times estimated wires only. The route stage now pads each pin under 0.1 ns of
hold slack on extracted wires with delay cells (248 in this run) and routes
them, which gave the following.

=====================  ==========  ==========
Figure                 Before      After
=====================  ==========  ==========
Router violations      0           0
WNS, slow              +0.502 ns   +0.502 ns
Worst hold             -0.324 ns   +0.049 ns
=====================  ==========  ==========

4 Top trial
===========

Routed against the placed lane's views, the top first found no access point
on 336 lane pins, because the lane's abstract closed every layer over the
whole lane, port edge included. The abstract now keeps the shapes within
5 um of the edge. That version broke the top's grid check on VSS of the two
lower lanes until the lane's TopMetal1 was closed in one piece again. The top
then routed with no violation in 24 seconds, at +0.412 ns and +0.100 ns of
hold. Its timing check against the placed lane's views failed on the lane
clock pins (slew 0.907 ns, pulse width), which a placed lane without a tree
gives, and on ``scan_in`` into the lanes in functional mode (-0.892 ns).

5 Not checked here
==================

Sign-off, DRC and LVS were not run on these layouts. The band densities of
the lane are still over the plan's 75 %.
