=========================================
Run 12: overflow at the supply columns
=========================================

Both levels were rebuilt by ``make route`` on six threads from commit 3db0930
and gave the figures of run 11 again (lane +0.185 ns and 3 tracks, top
+0.567 ns and 22 tracks, no router violation at either level). Thirteen
changes were then tried, ten at the top and three at the lane, each from the
stage that it changed and each judged at global route. Trial V11 took the
top's first global route to zero and was routed without a violation, but the
sign-off's electrical check failed on one load of its layout, so the change
was taken back and the flow is unchanged. The lane came down to one track at
best. Overflow is the total of the first global route, and the figure after
repair on global routes is given beside it. Slack is the flow's own at the
slow corner. The router's lines behind these figures are kept in Log excerpts,
section 4.

1 Cause
=======

1.1 Top
-------

Of the 22 tracks, 16 lie on Metal4, 4 on Metal3 and one each on Metal2 and
Metal5. The vertical edges in the middle of the hub (x = 1533 to 1649 um,
y = 1173 to 1224 um) all lie in gcells that hold a TopMetal1 column, at
x = 1538.88, 1565.76, 1592.64, 1619.52 and 1646.4 um (6.72 + n x 26.88 um).
A column reaches each Metal1 rail of its net, every 7.56 um, through a via
stack that is ten cuts (4 um) wide from Via1 to Via4. Its Metal2 and Metal4
pads cut most of the vertical tracks of the gcell. The congestion report,
which the route after repair writes, gives a gcell that holds a whole
column 9 vertical tracks, and one that holds part of a column 15 or 17,
where a gcell without a column has about 23 (15 tracks a layer, less the
shares held back)::

    violation type: Vertical congestion
        comment: capacity:9 usage:11 congestion:2
        bbox = (1591.2000, 1195.2000) - (1598.4000, 1202.4000) on Layer -

The overflow map drawn by ``scripts/congestion_map.py`` from this report
shows these edges as one group in the middle of the hub, apart from single
edges in the corridors.

The cells there are the read crossbar's return multiplexers of all four
lanes. Each gate was given the unit of most of its neighbours, as the
placement script does, and 910 gates of the crossbar hold 8,400 of the
9,580 um2 of cells in the box x = 1520 to 1660 um, y = 1140 to 1245 um. Their
256 return bits leave the box upwards and downwards to the return boxes at
the hub's upper and lower edges, so the box's vertical tracks carry all of
them, and about one gcell column in four is a supply column.

The other edges lie at the hub end of the left corridor and in the right
corridor, also mostly on supply columns. There the corridors' horizontal
tracks carry the nets between the west end and the hub strip of the code
generator and command parser. Of the 175 nets in the left corridor's edges
in trial V3, 112 reach west of x = 1100 um, past the corridor's last
300 um.

1.2 Lane
--------

The three edges lie in the gcell column x = 568.8 to 576 um, y = 504 to
533 um, which holds the TopMetal1 strap at x = 571.2 um and its via stacks.
The vertical edges have 9 tracks and the horizontal one 23. The box
x = 520 to 620 um, y = 482 to 570 um, above the pin edge of ``u_wm0`` where
its bits 24 to 27 come out, is 74.5% filled by 680 cells, among them 40 tie
cells of the memory's pins. Long horizontal nets of the datapath band cross
the column there as well.

2 Top trials
============

The top's trials are listed in the following table. A trial that names
another keeps that trial's changes.

=====  ===============================================  ========  ============  ===========
Trial  Change                                           Overflow  After repair  WNS at 5_1
=====  ===============================================  ========  ============  ===========
12     Main, rebuilt                                    22        30            +0.515 ns
V1     Return multiplexers padded by one site a side    15        17            +0.369 ns
V2     Rail via stacks at most two cuts wide            13        24            +0.496 ns
V3     V1 and V2                                        9         16            +0.460 ns
V5     V3, nets wider than a bank on Metal5 and above   3         8             +0.326 ns
V7     V5, TopMetal1 columns twice as far apart         8         16            +0.360 ns
V8     V5, every second rail via stack removed          4         4             +0.361 ns
V9     V2, every second rail via stack removed          5         8             +0.510 ns
V10    V9 and V1                                        2         3             +0.373 ns
V11    V10, hub-side bank edges on gcell lines          0         2             +0.450 ns
V12    V9, hub-side bank edges on gcell lines           1         3             +0.433 ns
=====  ===============================================  ========  ============  ===========

The reasons and results were as follows.

* V1 spread the return multiplexers, so that their return bits had more
  gcell columns to leave by. The 1,566 unboxed gates of the crossbar got one
  site of padding a side during global placement. Metal4 fell from 16 to 11,
  and the hub middle kept edges on the columns at x = 1592.64 and 1646.4 um.
* V2 narrowed the stacks where the columns meet the rails. A rail carries
  little current, and the top's drop was 0.116% of the specification's
  1.5%. A column gcell then offered 18 vertical tracks in place of 9, the
  hub middle cleared, and Metal4 fell to 5. The horizontal edges stayed,
  since the stacks' Metal3 and Metal5 pads keep their height.
* V3 reached 9 only through the router's last resort of routing the upper
  layers off their tracks, which no other top trial needed. Its remaining
  edges were Metal3 at the left corridor's hub end.
* V5 kept the 566 nets wider than a bank (784.48 um) to Metal5 through
  TopMetal2, so that the corridors' Metal3 was left to the nets that end
  there. TopMetal2 carried 0.6% of its capacity before. The command that
  holds nets to layers is the router's own, so it stood in a hook. Its
  first route had one edge on Metal4 and two on Metal5. After repair the vertical edge lay at the lower right corner of
  ``u_bank0`` and the horizontal ones at the corridors' ends.
* V7 doubled the TopMetal1 pitch to halve the number of columns. The
  horizontal overflow moved onto the columns that were left, because a net
  that crosses a corridor crosses every column, however many there are.
* V8 kept every column and removed the stack of every second rail of its
  net, the other rails in the neighbouring column, so that each rail is
  still fed every two columns. A rail piece that meets only one column keeps
  its stack. This removed 2,480 stacks and raised the Metal5 capacity by
  2.3% against V5. After repair the edge at the corner of ``u_bank0`` was
  left, with one in the hub middle and one in the right corridor.
* V9 took the two stack changes alone, without the padding and the long
  nets, since V1 and V5 each cost about 0.14 ns of setup at global route
  while V2 cost 0.02 ns. It gave 5 at no cost in slack.
* V10 added the padding of V1 to V9, to clear the return multiplexers'
  columns again. It gave the lowest figure of all, one edge on Metal4 and
  one on Metal5. After repair the edges lay at the corner of ``u_bank0``,
  on a column in the hub middle and in the right corridor.
* V11 moved the banks so that their edges that face the hub stand on the
  router's 7.2 um gcell lines (15 Metal2 pitches), at x = 1230.88 um (left,
  0.32 um short of the line, to stay on the site grid) and x = 1720.8 um
  (right). Before, the left edge stood 5.44 um into a gcell column, so the
  column beside each corner of the hub kept only 1.76 um of free tracks
  where the corridor's nets turn into the hub. The hub grew to 489.92 um
  and the west end fell to 446.4 um, 71.8% full at global placement
  against the limit of 75% (73.2% after detailed placement). The first
  global route had no overflow.
* V12 was V11 without the padding, to win back the slack that V1 cost. It
  left one Metal3 edge.

The edge below the lower right corner of ``u_bank0`` (x = 1231.2 to
1238.4 um, y = 1252.8 to 1260 um) was over capacity in every trial. The
gcell above it lies mostly under the bank, whose highest bits have their
pins at this corner (``A_DIN[63]`` and tie cells of its test and mask pins
among the nets). These nets share the few tracks beside the bank with nets
that turn from the corridor up into the hub along the bank's edge. Only
V11 and V12, which moved the bank, cleared it.

V8, V9 and V10 were routed to 6_final as a check, and each ended with no
router violation. V8's detailed routing took 273 s against 14 s on main,
and its setup slack fell to +0.168 ns (hold +0.079 ns). Its worst path was
the recovery of the code generator's registers from ``test_mode``, and its
worst clocked path the read data of ``u_bank2`` into the crossbar's
``bank_data`` registers (+0.250 ns, against +0.567 ns for the worst clocked
path on main). V9 was routed in 10 s and ended at +0.451 ns of setup and
+0.069 ns of hold, V10 in 11 s at +0.311 ns and +0.090 ns, both with the
``bank_data`` registers into the snapshot FFT as the worst path. None of
the three was kept.

3 Trial V11 to 6_final
======================

V11 was built through 6_final by ``make route``, with the lane of main
(commit b9bb850). The project's route check passed at the top::

    PASS picabo_acq overflow  0 at global route, 0 after the incremental route
    PASS picabo_acq drc  0 violations left after the route, the timing ECO and fill
    PASS picabo_acq setup  WNS +0.237 ns, TNS 0.000 ns on extracted wires
    PASS picabo_acq hold  worst hold +0.100 ns

The route check reads the congestion tables only, and the route after
repair prints none. The router's own count after repair was 2 tracks, on
Metal3 in the left corridor (x = 1022.4 um) and in the hub (x = 1670.4 um).
``scripts/check_floorplan.py`` passed all its checks. Setup fell by
0.33 ns against main, on the path from ``u_cmd_parser.stored_count[0]`` to
``u_sequencer.phase_search``, and detailed routing took 12 s.

``signoff run signoff/picabo_acq.toml --only slack,electrical`` was then
run once on this layout, into a folder of its own::

    FAIL  electrical   25 of 28 items passed, 66 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer5560/X 316.4 fF (at most 300)
    PASS  slack        72 of 72 items passed, 66 s
    figures: period_ns=7.8125 setup_slack_ns=0.16358 hold_slack_ns=0.032906

The same pin failed in the capture and shift modes. ``rebuffer5560`` drives
the buffer of an output port on the west edge from the hub, over 1.6 mm.
It was an ``sg13g2_buf_4`` up to detailed routing, and the ECO, whose
hold repair resized 182 cells and added 880 hold buffers from -0.026 ns of
hold, left it an ``sg13g2_buf_1``. The flow's extraction gives the net
284 fF, under the limit, while the sign-off's slow corner reads about 11%
more. A margin of 12% handed to the ECO's load repair left the layout as
it was, because that repair runs only on a load over its limit, and the
flow has no step that keeps loads a share under their limit after the
ECO. The change was taken
back (commit 29e91e6) rather than leave a layout that fails the sign-off.

4 Lane trials
=============

The lane's trials are listed in the following table.

=====  ===============================================  ========  ============  ===========
Trial  Change                                           Overflow  After repair  WNS at 5_1
=====  ===============================================  ========  ============  ===========
12     Main, rebuilt                                    3         3             +0.331 ns
V4     Rail via stacks at most two cuts wide            3         2             +0.398 ns
V6     V4, TopMetal1 straps twice as far apart          1         1             +0.539 ns
V13    V6, ``u_wm1`` and ``u_wm3`` at x = 763.2 um      10        9             +0.257 ns
=====  ===============================================  ========  ============  ===========

V4 repeats the stack change of run 08 (Run 08, section 4) and gave the same
figures. All three tracks were then on Metal5, in horizontal edges at the
straps at x = 544.32 and 598.08 um in the datapath band and at x = 786.24 um
above ``u_acc``, where the pads below TopVia1 keep their height. V6 halved
the straps, since the lane's drop was 0.046% against the specification's
1.5%. The edges at the straps cleared. The last one lies on Metal4 at the
lower left corner of ``u_wm3`` (x = 763.2 to 770.4 um, y = 669.6 to
676.8 um), in the mouth of the channel between ``u_wm2`` and ``u_wm3``, with
no strap in it. Its nets join butterfly logic that was placed in the
channel, and two tie cells of the memory's corner pins.

V13 put the left edges of ``u_wm1`` and ``u_wm3`` on a gcell line, as V11
did for the banks. They cannot move right, which the outline does not
allow, so they moved 4.8 um left and the channels narrowed to 76.75 um.
Ten edges then overflowed, horizontal ones in the two gcell columns left
of the memories' new edge (x = 748.8 to 763.2 um), one of which holds the
strap at x = 759.36 um, all the way up the datapath band.

V6 was routed to 6_final as a check. It ended with no violation, setup
+0.135 ns and hold +0.096 ns. Neither V6 nor V13 was kept.

5 Results
=========

The figures of the rebuilt main and of the closest trial at each level are
given in the following table.

==============================  ===========  ===========  ===========  ===========
Figure                          Top, main    Top, V11     Lane, main   Lane, V6
==============================  ===========  ===========  ===========  ===========
Overflow, first global route    22           0            3            1
Overflow after repair           30           2            3            1
Setup, 5_1_grt                  +0.515 ns    +0.450 ns    +0.331 ns    +0.539 ns
Setup, 6_final                  +0.567 ns    +0.237 ns    +0.185 ns    +0.135 ns
Hold, 6_final                   +0.096 ns    +0.100 ns    +0.072 ns    +0.096 ns
Router violations, 6_final      0            0            0            0
Cell area, 6_final              621,530 um2  629,111 um2  416,613 um2  414,814 um2
Sign-off, slack and electrical  pass (11)    electrical   pass (11)    not run
                                             fails
==============================  ===========  ===========  ===========  ===========

The top reached zero overflow at its first global route in V11, but not
with a layout that passes the sign-off, and the lane did not reach zero.
Both pending rows stay, and the flow and the hooks are as on main. V11
can come back once the ECO keeps loads a share under their limit, for
example with a load check after its hold repair that buffers or upsizes the
drivers over 88% of their limit.

6 Not checked
=============

The static drop of the trial grids was not measured. Every trial but V1
has rail stacks of two cuts where there were ten, V8 to V12 feed each rail
every second column and V6 feeds the lane from half its straps, so a
trial that is kept must pass the grid and drop checks of the sign-off
again, and ``make check-ir-sum``. The strict antenna deck was not run on
any trial, and V5 and V8 took long nets up to TopMetal2. Apart from the
slack and electrical checks of V11, no trial was signed off or compared for
equivalence, and only V11 went through ``make check-floorplan`` and
``make check-route`` (by their scripts, on the trial's build folder).

The lane's first global route on main, and in both lane trials, ends only
after the router has taken the same last resort as V3. Its figure of 3 is
therefore the figure with the upper layers off their tracks.
