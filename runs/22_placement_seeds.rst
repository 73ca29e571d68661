==========================
Run 22: placement seeds
==========================

Run 21's top routed with no overflow at its own placement seed and at seeds
3 and 5, but overflowed at seeds 2 (17 tracks at the first global route, 15
after repair) and 4 (34 and 26). This run found the cause and a placement
and power grid that routed to 0 at all five seeds. Four companion changes
then brought the read data path, the lane port budget and the top's setup
back, and the result is commit 69d0d35, whose layouts run 24 signs off. On
that layout a clean run of the seed check still leaves seed 5 two tracks
over at the first global route and one after repair (section 4).

Every trial ran in a clone of commit 6b24bc5 with the build of run 21, on
six threads at the top's own seed and two at the other seeds, and started
from the top's power grid.

1 Cause
=======

At seeds 2 and 4 every crowded edge was horizontal and lay in the east
corridor within 170 um of its east end (x = 2,340 to 2,505 um), where the
corridor opens into the east part. Run 21's record placed these edges in the
hub, which ends at x = 1,720.80 um. The nets through those edges were the
snapshot transform's result registers, the bank arbiter's queue entries and
the read crossbar's bank registers, which run between the east part and the
banks' pins in both corridors. Three things took the corridor's tracks:

* The corridors were filled to 60 to 63 % (``3_place.density.rpt``), as
  much as the hub, so the corridor's own cells and their repair buffers took
  the tracks that the through nets need. At seed 4 the placer also put 194
  of the bank arbiter's cells into the east corridor.
* The TopMetal1 column at x = 2,506.56 um stands 1.28 um east of the east
  banks' edge, and its rail stacks sat on the boundary of the corridor's last
  gcell column. The rule that keeps stacks off the columns beside the banks'
  hub-side edges did not cover the corridors' outer ends.
* Within the corridors every fourth column of each rail's net carried a
  stack, and with the first two changes in place the remaining single-track
  overflows sat next to those stacks.

2 Trials
========

The trials changed the top's placement and power grid as described in the
following table. A cap is a placement blockage of the given density over both
corridors during global placement only, optionally extended past each end by
the given depth. The overflow is the first global route and the route after
repair, in tracks, at each seed.

===========  ============================================  =========  ======  =====  ======  =====
Trial        Change                                        Own seed   2       3      4       5
===========  ============================================  =========  ======  =====  ======  =====
Run 21       none                                          0/0        17/15   0/0    34/26   0/0
adj          global routing shares set before placement    -          30/30   -      17/14   -
rd           adj, routability-driven placement             -          0/1     -      27/23   -
cap          adj, cap 50 %                                 1/1        2/2     0/0    1/1     0/0
capm         adj, cap 50 %, 36 um past the ends            0/0        2/2     -      1/1     -
cap40m       adj, cap 40 %, 36 um past the ends            -          0/0     -      1/1     -
c40m72       adj, cap 40 %, 72 um past the ends            1/1        0/1     1/0    0/0     1/1
c40m72rd     c40m72, routability-driven placement          4/7        0/1     6/4    0/0     0/0
pdnfix       no stacks beside the corridors' outer ends    0/0        2/2     -      26/19   -
pdncap       pdnfix and c40m72                             -          0/0     -      1/1     -
pdn8         pdnfix, corridor stacks every eighth column   1/1        15/8    -      9/8     -
pdn8cap      pdn8 and c40m72                               0/0        0/0     0/0    0/0     0/0
===========  ============================================  =========  ======  =====  ======  =====

Only pdn8cap routed to 0 at all five seeds. Trial strip, which held each
bank's output registers to a strip along its pin halo during global
placement, left one track over at seeds 3 and 5 in the hub. The trials' own
seed rows are Y1 to Y8 of the run table (Y1 cap, Y2 capm, Y3 c40m72, Y4
c40m72rd, Y5 pdnfix, Y6 pdn8, Y7 pdn8cap, Y8 strip).

3 What the fix moved
====================

Layouts with pdn8cap were taken through detailed routing and the ECO, and
each result was read with ``make check-route``, ``make check-budget`` and
``make check-clock-window`` as given in the following table. All of them
had 0 overflow at both global routes, 0 routing violations and 0 antenna
faults at their own seed.

====  ===========================================  ==========  =========  ==========================================
Step  Change on top of the previous step           Setup (ns)  Hold (ns)  Result
====  ===========================================  ==========  =========  ==========================================
a     pdn8cap                                      +0.025      +0.083     bank 0 and 2 read data registers far
                                                                          from their pins
b     each bank output register set beside its     +0.115      +0.090     ``check-budget`` fails, ``hyp_credit``
      read data pin after global placement                                earliest -0.281 ns against -0.22 ns
c     a budget view with the outputs' earliest     +0.117      +0.101     ``check-budget`` fails, ``scan_out``
      drive for the slow corner's early paths                             latest 5.292 ns against 5.27 ns
d     outputs' latest figures kept 0.35 ns         -0.098      +0.097     setup fails on
      instead of 0.25 ns                                                  ``u_read_xbar.bank_data[0]`` to the
                                                                          snapshot transform
e     c, with the lanes' clock offsets 0.04 ns     -0.049      +0.110     setup fails on ``u_cmd_parser`` to
      earlier                                                             ``u_sequencer``
f     c, chain outputs timed 0.15 ns tighter and   +0.107      +0.102     every check passes, kept
      the lanes' offsets 0.05 ns later
====  ===========================================  ==========  =========  ==========================================

Step a's slack sat on ``u_bank0.u_sram`` to ``u_read_xbar.bank_data[10]``,
where a sg13g2_buf_2 drove 0.215 pF between the macro and the register,
since under the cap the placer had spread some bank registers up to a
millimetre from their pins. Step b moved each of them beside its pin, and
all four other seeds then routed to 0 as well. Its lanes landed 0.04 to 0.05
ns earlier against the top than run 21's in the flat timing (offsets
-0.489 to -0.467 ns at the slow corner against -0.443 to -0.431 ns), though
the tree's own estimate was the same to 4 ps. The offsets stayed inside the
clock window of Picabo-ACQ Specification, section 10.8, but ``hyp_credit``
of ``u_lane0`` and ``u_lane1`` left the port budget on the early side at the
slow corner::

    FAIL hyp_ output all  latest 0.220 (u_lane2 hyp_credit, shift) against 0.56,
         earliest -0.281 (u_lane1 hyp_credit, capture) against -0.22, outside the budget at u_lane0 u_lane1

The budget views hold the outputs' earliest figure at the fast corner only,
where the view of each corner is read for both its early and late paths, so
the top's hold repair never saw the slow corner's earliest figure of
``hyp_credit``, which that corner sets. Run 21's layout meets it by 9 ps
(-0.211 ns at ``u_lane1``). Step c read a second view for the slow corner's
early paths and took ``hyp_credit`` to -0.012 ns, but ``scan_out`` of
``u_lane0`` and ``u_lane2`` then ended 22 ps late::

    FAIL scan_out output func  latest 5.292 (u_lane0 scan_out, func) against 5.27, ...
    FAIL scan_out output capture_shift  latest 11.392 (u_lane0 scan_out, shift) against 11.37, ...

Steps d and e each moved the top's timing-driven placement as a whole and
left a different path short after the ECO. They did show which way the
lanes' clocks move ``scan_out``: with the lanes 0.04 ns earlier (step e)
its top's side grew to 5.532 ns. The cause is the reference of the top's
ports. The flat timing counts them from the register nearest the mean
arrival of every register, lanes included, which was a lane register
(``u_lane3/u_lane_ctrl.pk_peak[8]``, 2.241 ns at the slow corner), while the
layout's stages, which see the lanes as views, count them from a register of
the top (``u_sequencer.waiting[1]``, 2.578 ns). A chain output of a lane
therefore had 0.34 ns less room in the flat timing than the layout gave it,
and the earlier the lanes, the less. Step f kept step c, timed the chain
outputs 0.15 ns tighter in the layout and set the lanes' clock offsets
0.05 ns later than run 21's (-0.461 to -0.481 ns at the tree's estimate),
and all its checks passed::

    PASS picabo_acq setup  WNS +0.107 ns, TNS 0.000 ns on extracted wires
    PASS picabo_acq hold  worst hold +0.102 ns
    PASS hyp_ output all  latest 0.452 (u_lane1 hyp_credit, shift) against 0.56, earliest 0.032 (u_lane0 hyp_credit, capture) against -0.22
    PASS scan_out output func  latest 5.105 (u_lane1 scan_out, func) against 5.27, earliest 0.218 (u_lane2 scan_out, func) against -0.02
    check_budget: 0 failed
    check_clock_window: PASS

Its lanes landed 0.447 to 0.469 ns before the top at the slow corner and
0.093 to 0.111 ns at the fast corner, inside the window. Step f is Y10 of
the run table and the layout of commit 69d0d35.

4 Not checked
=============

No trial was signed off in this run, and none was run through the energy,
IR drop or current density checks, although pdn8 removes 168 more rail
stacks than run 21 (3,870 against 3,702). Run 24 signs off step f's
layout. ``make seed-check`` routed steps a, d and e to 0 at seeds 2 to 5,
and trial pin, which is step b's placement, did so as well. Step c's seed
check was not run. Step f's seed check in the clone ran while the previous
step's seed check still ran in the same build folder, so its seed 5 figure
(0) was that of step e's netlist. Run 24's seed check on a clean build of
step f gave 0 at seeds 2 to 4, and at seed 5 two tracks at the first route
(one horizontal edge at the west corridor's east end and one vertical edge
in the west part) and one after repair. The trials' logs are outside the
repository, and only the figures above were kept.
