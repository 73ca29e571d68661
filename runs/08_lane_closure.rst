==================================
Run 08: lane setup and timing ECO
==================================

Sign-off run 06 left the lane 0.112 ns short of setup at the slow corner, from
``twiddle_index`` through the twiddle table's octant fold and case into its
output registers. A trial that folded the index one stage earlier moved the
miss into the butterfly's complex multiply (-0.110 ns). Both were fixed in the
RTL: each butterfly now registers its four partial products and sums them in
the next stage, and the engine folds the table index before its register, so
that the table's case starts from a register (Picabo-ACQ Specification,
section 6). The butterfly gained one cycle of latency and the lane 332 flops.

Both levels were then laid out by ``make route`` on six threads from commit
c56886e, and the lane was signed off on that layout.

1 Lane outline
==============

The lane's height was still sized from the start utilization, so the new
flops grew the outline to 1,454.88 x 910.98 um, past the die-area goal of the
lane's limits. The flow now holds the 899.64 um fixed at RTL freeze, and the
floorplan check holds the outline and reports the utilization (67.9% of the
free area, against 65.4% at freeze).

2 Setup margin and timing ECO
=============================

Repair now keeps 0.1 ns of setup in hand at the clock tree and global route,
since the 0.0 ns of run 06 was lost at sign-off. A new ECO stage after
detailed routing repairs setup and hold on extracted wires, with 0.1 ns and
0.05 ns in hand, then fills and checks the routing. On the top it found the
code generator's AES round 0.479 ns short on the layout routed against the
lane's new views and closed it in one call::

    eco_before   WNS   -0.479 ns   TNS     -1.950 ns   hold    0.069 ns
    eco_after    WNS    0.167 ns   TNS      0.000 ns   hold    0.108 ns

3 Results
=========

The figures before and after are given in the following table. Flow slack is
on extracted wires at the slow corner, hold over the slow and fast corners.

================================  ==============  ==============
Figure                            Run 06          Run 08
================================  ==============  ==============
Lane cells, synthesis             25,923          25,906
Lane flops                        2,053           2,385
Lane outline                      1,454.88 x      1,454.88 x
                                  899.64 um       899.64 um
Lane setup, flow                  -0.105 ns       +0.185 ns
Lane hold, flow                   +0.069 ns       +0.072 ns
Lane setup, sign-off              -0.112 ns       +0.112 ns
Lane hold, sign-off               --              +0.108 ns
Lane overflow at global route     336             3
Top setup, flow                   +0.155 ns       +0.257 ns
Top hold, flow                    +0.074 ns       +0.078 ns
Top overflow at global route      3,631           938
Router violations, both levels    0               0
================================  ==============  ==============

The lane's sign-off run on this layout passed every check but two. ``slack``
failed only on the pending row of the old miss, which nothing matched any
more, and ``record`` on figures that differ from those recorded for run 06.
The flat timing of both layouts met in all three modes at both corners.

4 Lane overflow
===============

The three gcell edges that stay over their adjusted capacity lie on Metal4
and Metal5 in the datapath band, just above the pin halo of ``u_wm0``, where
the band is 85.6% full at the frozen outline. They sit on the column of a
TopMetal1 strap, whose via stacks to the Metal1 rails take tracks on every
layer between. Every such edge has free tracks, and detailed routing ends
without a violation. The attempts to clear them are given in the following
table, each judged at global route.

=============================================  ==========  ==================
Change                                         Overflow    Setup, global route
=============================================  ==========  ==================
None (run 08)                                  3           +0.331 ns
Placer aims at 90% of route capacity           13          -1.022 ns
200 rounds of rip-up and reroute               3           +0.331 ns
Metal4 and Metal5 hold back 0.10, not 0.15     6           +0.456 ns
Placer looks at routes from 60% overflow       10          -1.065 ns
Strap via stacks at most two cuts wide         3, then 2   +0.398 ns
The same, with minimum-width via metal         9, then 3   +0.486 ns
=============================================  ==========  ==================

Narrow via stacks added 13% to the capacity of Metal2 and Metal4 but left
Metal5 as it was, and no change reached zero. None was kept, and the lane's
overflow stays an open item with its figure and cause.
