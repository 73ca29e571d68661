=============================
Picabo-ACQ Integration Notes
=============================

1 Design
========

Picabo-ACQ is delivered as one hard block, ``picabo_acq``, in IHP SG13G2. It
runs on a single 128 MHz clock and is placed once in the chip. The block
contains four instances of the hardened search lane ``search_lane``
(``u_lane0`` to ``u_lane3``), four snapshot banks and the shared units of the
spine. The lane is hardened once and placed four times inside the block, so
the chip sees only ``picabo_acq``.

The block uses every metal layer of the kit up to TopMetal2. Its supply pins
are TopMetal2 straps that run across the whole die, and all its signal pins sit
on the west edge. The block is delivered without metal fill.

The block's release 1.2 sixth candidate (run 29, commit 6ba0d19) passes
the sign-off at both levels, under the release bars too (README, section 1).
Sections 4.4, 5.1, 10, 12.1, 12.6 and 13 give the figures of its layouts,
whose lane is that of the earlier candidates and whose block was laid out
again in run 29. Unless a table names another source, the other figures
of these notes come from
the ``make signoff`` run of release 1.1 (commit fdc69ac) on a clean checkout,
whose layouts are those of commit dec47f3 (Run 17: top route and reset under
test). That run ended with SIGNOFF PASS at ``search_lane`` and at
``picabo_acq`` with the record compared, and every one of the project's own
checks passed with no open item. Both levels' global routes end with no
overflow, the block's side of every lane port keeps the lane's budget at
every instance (Search Lane Port Budget, section 5), and detailed routing ends
with no violation at either level. The first cut of release 1.1 (commit
936325d) left the block's route after repair and ``rst_n``'s minimum under
test open; the lane's layout is unchanged since it.

2 Outline and orientation
=========================

2.1 Block
---------

The block's outline is a rectangle, and the lanes are placed inside it as the
following table shows. Coordinates are the lower left corner of each
instance's bounding box in the block's coordinates, in um.

===========  ====================  ===========  ================================
Instance     Origin                Orientation  Position
===========  ====================  ===========  ================================
``u_lane0``  (3.36, 1,455.30)      R0           upper left, ports facing down
``u_lane1``  (1,495.20, 1,455.30)  MY           upper right, ports facing down
``u_lane2``  (3.36, 3.78)          MX           lower left, ports facing up
``u_lane3``  (1,495.20, 3.78)      R180         lower right, ports facing up
===========  ====================  ===========  ================================

The die is 2,953.44 x 2,358.72 um (6.966 mm2), with the core area equal to the
die. The four lanes face a spine of 551.88 um through the middle, and the
lanes keep 3.36 um from the west and east edges and 3.78 um from the north and
south edges. The derivation is given in Picabo-ACQ Specification, section 9.4.

The block was built, checked and timed in R0 only. Its sides are whole
multiples of the 0.48 um and 0.42 um track pitches, and a mirrored placement
(MX, MY or R180) keeps its pins on tracks and its TopMetal2 straps
horizontal. The block's LEF states ``SYMMETRY X Y`` for this, and its
read-back places it in all four orientations (section 12.3), but the block
was not built or checked mirrored inside a chip. A rotation by 90 degrees
would turn the straps and the Metal3 and Metal5 pins across their preferred
direction and must not be used.

2.2 Lane
--------

The lane's outline is 1,454.88 x 899.64 um (1.309 mm2), 433 x 3.36 um by
238 x 3.78 um, so that the pins of the mirrored instances stay on the block's
Metal2 and Metal4 tracks. The block places the lane in R0, MY, MX and R180,
and its layout and sign-off were run with all four. The lane's LEF states
``SYMMETRY X Y``, so that a tool that honours it may place the lane so.

The lane's TopMetal1 supply pins extend up to 0.63 um past its lower and upper
edges (from -0.63 to 900.27 um in lane coordinates). Inside the block this
stays within the 3.78 um margin and the spine.

3 Signal pins
=============

The signal pins of each level are given in the following table, from the
block's routed DEF and the lane's LEF of the run. The lane's coordinates are
its own, with the port edge at the bottom.

=====  =====  ======  ======================  =============================  ==========  ===========
Level  Pins   Edge    Centres (um)            Layers                         Pitch (um)  Shape (um)
=====  =====  ======  ======================  =============================  ==========  ===========
Block  149    west    y = 913.50 to 1,445.22  Metal3 (110), Metal5 (39)      0.84        0.72 x 0.20
Lane   199    bottom  x = 1,251.36 to         Metal2 (115), Metal4 (84)      0.96        0.20 x 0.72
                      1,449.12
=====  =====  ======  ======================  =============================  ==========  ===========

The pitch is the least distance between pins on one layer, two tracks of
that layer. Most pins on the upper layer of a level stand at the position of
a pin on the lower layer, and the lane's pins leave gaps at its TopMetal1 straps, whose via stacks reach down to the
edge rail. Each pin reaches the edge of its level. The clock pin is on
Metal3 at y = 1,143.66 um in the block and on Metal2 at x = 1,288.80 um in
the lane. The port lists are given in Picabo-ACQ Interfaces, sections 2
and 3.

4 Supply
========

4.1 Pins and straps
-------------------

Both levels have one supply, VDD and VSS. The SRAMs' VDD! and VDDARRAY! pins
are joined to VDD and their VSS! pins to VSS inside each level. The supply
pins and straps of each level are given in the following table, from the
layout flow's grid settings and the views of the run.

=====  =========  ==========  =======  ===========  =========  ==============================
Level  Layer      Direction   Width    Pitch a net  Count a    Use
                                       (um)         net
=====  =========  ==========  =======  ===========  =========  ==============================
Block  TopMetal2  horizontal  4.0 um   30.24        78         Supply pins, across the die
Block  TopMetal1  vertical    4.0 um   53.76                   Columns in the spine, ending
                                                               3.15 um short of the lanes,
                                                               each rail fed at every fourth
                                                               column of its net
Block  Metal5     horizontal  2.0 um   26.88                   Straps over the banks' Metal4
                                                               supply pins
Lane   TopMetal1  vertical    4.0 um   107.52       13 and 14  Supply pins, over the full
                                                               height
Lane   Metal5     horizontal  2.0 um   53.76                   Straps over the SRAMs' Metal4
                                                               supply pins
Both   Metal1     horizontal  0.44 um  7.56                    Cell rails
=====  =========  ==========  =======  ===========  =========  ==============================

The block's TopMetal2 straps are centred at y = 5.46 + 30.24 k um for VSS
and y = 20.58 + 30.24 k um for VDD (k = 0 to 77), and run from x = 0 to
2,953.44 um. The lane's TopMetal1 straps are centred at x = 6.72 + 107.52 k um
for VSS (k = 0 to 13) and x = 60.48 + 107.52 k um for VDD (k = 0 to 12), in
lane coordinates. Both levels reach their Metal1 rails through via stacks of
at most two cuts.

Inside the block, each TopMetal2 strap crosses the TopMetal1 pins of the
lanes beneath it and joins them by TopVia2, 390 vias for VDD and 420 for VSS
in each instance.
The block's TopMetal2 straps are held to 4 um, so that the TopMetal2
wide-line spacing rule (TM2.bR of the PDK, 5 um beside a line wider than
5 um over a common run of 50 um) does not apply between them.

4.2 Joining the chip's grid
---------------------------

The chip's grid must join both ends of every TopMetal2 strap of the block on
the west and east die edges, 78 straps and 156 ends a rail. Each pin carries
a 2 um end shape at each die edge for this. The IR drop figures of section
4.3 hold only with every strap end fed. A grid that joins fewer ends, or
only one edge, must be analysed again at both levels.

Each rail carries 98.1 mA in the workload (section 4.4). The current density
check of the run (``make check-current``) found the largest current of one
TopMetal2 strap end to be 2.57 mA, in a VSS strap at the west edge, 4.0 % of
the layer's limit for a 4 um line. The grid's worst layer was the block's
Metal1, at 36 % of its limit, and the lane's Metal1 at 30 %.

The block covers every layer up to TopMetal2, so the chip's grid cannot cross
it and must come round it. The chip's ring or straps on TopMetal2 next to the
block must keep rule TM2.bR against the block's straps wherever either is
wider than 5 um. The ring, the pads and the package are the chip's, and none
of them is modelled in the figures of these notes.

A chip that uses the lane by itself must feed its TopMetal1 pins from
TopMetal2 straps of the same kind, 4 um wide at 30.24 um a net, with TopVia2
vias at every crossing, as the block does. The lane's IR figures assume
these 390 (VDD) and 420 (VSS) feed points.

4.3 IR drop
-----------

The static IR drop limit of 3 % of the supply is shared as 1.5 % for each
level, because the drops of the two levels add at the lanes. Each level is
analysed with ideal supplies at the points where it is fed, as Picabo-ACQ
Specification, section 12 defines. The block is fed at both ends of each
TopMetal2 strap on the die edge (156 points a rail). The lane is fed at the
TopVia2 vias by which the block's TopMetal2 joins its TopMetal1 pins (390
points for VDD and 420 for VSS, taken from ``u_lane0``). The measured drops
are given in the following table, at 1.20 V.

=====  =====  ======  ===================  ========================================
Level  Rail   Limit   Worst drop           Place
=====  =====  ======  ===================  ========================================
Block  VDD    1.5 %   0.5703 % (6.84 mV)   ``_32706_`` at (1,696.43, 941.55)
Block  VSS    1.5 %   0.5344 % (6.41 mV)   ``clkbuf_leaf_344_clk`` at
                                           (1,711.08, 945.38)
Lane   VDD    1.5 %   0.2222 % (2.67 mV)   ``clkbuf_leaf_116_clk`` at
                                           (1,446.79, 11.62)
Lane   VSS    1.5 %   0.1688 % (2.03 mV)   ``output6322`` at (1,449.30, 14.81)
=====  =====  ======  ===================  ========================================

The sum check (``make check-ir-sum``) adds the block's worst drop at each
instance's feed points to the lane's own worst drop, with the results in the
following table (% of 1.20 V, limit 3 %). The lane's figure is that of its
run fed as ``u_lane0``, for every instance.

===========  ==========  ==========  ==========  ==========
Instance     Block, VDD  Sum, VDD    Block, VSS  Sum, VSS
===========  ==========  ==========  ==========  ==========
``u_lane0``  0.0971      0.3193      0.0792      0.2480
``u_lane1``  0.0981      0.3203      0.0796      0.2484
``u_lane2``  0.0971      0.3193      0.0792      0.2481
``u_lane3``  0.0982      0.3203      0.0797      0.2485
===========  ==========  ==========  ==========  ==========

The drop is static, at the workload's average power at the typical corner.
Dynamic drop was not analysed.

4.4 Workload power
------------------

The power of each level in the ``workload`` testbench run (four hypotheses on
unrelated Doppler bins, one a lane) is given in the following table, with the
energy of the whole run. It is computed at the typical corner (typ_1p20V_25C)
from the switching activity of that run over 403.3 us, with the extracted
wires. The current is the power over 1.20 V and is the same in VDD and VSS,
since both levels have one supply. The figures are those of the sign-off runs
of run 29, with release 1.1's beside them.

=====================================  ==========  =========  ===========  ===========
Part                                   Power (mW)  Current    Energy (nJ)  Release 1.1
                                                   (mA)                    (mW)
=====================================  ==========  =========  ===========  ===========
One lane                               21.46       17.9       8,654.6      23.78
Block without its lanes                13.88       11.6       5,597.7      22.66
Block with its four lanes              99.71       83.1       40,216.1     117.78
=====================================  ==========  =========  ===========  ===========

The block without its lanes is the difference, 99.71 - 4 x 21.46 mW. Of the
lane's 21.46 mW, 8.08 mW are taken by its five SRAMs, 2.15 mW by its clock
network and 0.007 mW by leakage. The clock gating of Picabo-ACQ
Specification, section 8.4 makes the current depend on the phase: an idle
lane and a waiting block draw far less than the mean (the run 19 record gives
release 1.1's figures by phase).

The activity comes from a simulation without cell delays, so glitch power is
left out. The block's figure counts each lane with the power of the lane's own
run, not from its Liberty view.

5 Clock and reset
=================

5.1 Clock
---------

The clock enters at the ``clk`` port, at 128 MHz (7.8125 ns) in functional
mode and 25 MHz (40 ns) under test. There is no other clock. Each level has a
clock tree of its own from its ``clk`` pin, and the block's tree drives the
lanes' ``clk`` pins. The insertion delay of each level, from its ``clk`` pin,
is given in the following table (ns).

=====  ================================  ===============  =============  ===============
Level  Figure                            slow_1p08V_125C  typ_1p20V_25C  fast_1p32V_m40C
=====  ================================  ===============  =============  ===============
Block  Mean arrival at port registers    2.737            1.684          1.113
Block  Spread at port registers          0.357            not reported   not reported
Block  Range over its own registers      2.619 to 3.083   not reported   1.036 to 1.220
Block  Mean at the lanes' registers      2.254 to 2.277   not reported   0.990 to 1.008
Lane   Mean arrival at port registers    1.375            0.898          0.620
Lane   Spread at port registers          0.138            not reported   not reported
Lane   Range over all registers          1.253 to 1.481   not reported   0.543 to 0.683
=====  ================================  ===============  =============  ===============

The mean arrival and the spread at the port registers are the sign-off's,
whose port registers are those that drive or capture a port. The mean is the
point from which the port budgets count (Search Lane Port Budget, section 1),
and the spread is the largest distance of one port register from it, at most
0.5 ns by the sign-off's limit in functional mode. The range over all
registers comes from the layout flow's clock tree report of the final
layout, and the mean at the lanes' registers inside the block, one figure a
lane, from the flat timing of both routed netlists. These come from other
timing sessions than the sign-off's and are not directly comparable with its
figures. In the present block the latest registers hang under one branch of
the tree whose buffers at its middle levels are ``sg13g2_buf_1`` and
``sg13g2_buf_2`` cells; the latest port register,
``u_result_writer.pk_credit[3]``, arrives 0.357 ns after the mean at the
slow corner (run 29 record, section 4).

The block's tree reaches the lanes' ``clk`` pins from a branch of its own at
the ``clk`` port, with four buffers between the port and the rest of the
tree, so that the lanes' registers lead the block's by the offset of
Picabo-ACQ Specification, section 10.8. The block's port budgets count from
the mean arrival at its port registers, 2.737 ns after its ``clk`` pin at the
slow corner. They are given
in Picabo-ACQ Specification, section 10.2 (3.1 ns for ``smp_``, 3.9 ns for
``cmd_``, ``res_`` and the other ports in functional mode, 10 ns under test),
with inputs driven by sg13g2_buf_4 and outputs loaded with 20 fF.

5.2 Reset
---------

``rst_n`` is active low, asserts asynchronously and must be held low for at
least 4 cycles of ``clk`` with the clock running (Picabo-ACQ Specification,
section 8.2). The block's ``rst_n`` drives the lanes' ``rst_n`` pins directly,
and each level releases its logic through a two-flop synchronizer of its own,
at the second rising edge of ``clk`` after ``rst_n`` rises. In functional mode
``rst_n`` reaches only the synchronizers' clear pins and is bounded by one
clock period, without a removal check. With ``test_mode`` = 1 the
synchronizers are bypassed and ``rst_n`` is timed as an input on the scan
clock.

6 Scan
======

Scan is full, and all flops but the spare flops of section 13 are scan
flops (2,385 in each lane and 5,166 in the block's own logic). The SRAMs are not on the chains, and their BIST
inputs are tied off. The chains and their lengths are given in the following
table, with the port bits of the block. The lengths were traced through the
netlists of the routed layouts by the scan shift simulation of the run, in
which every chain passed its pattern through.

=================  ======  ===============  ===============  ==============
Part               Chains  ``scan_in``      ``scan_out``     Length (flops)
=================  ======  ===============  ===============  ==============
Block, own logic   4       ``[3:0]``        ``[3:0]``        1,291 to 1,292
Lane ``k``, each   4       ``[4k+7:4k+4]``  ``[4k+7:4k+4]``  596 to 597
=================  ======  ===============  ===============  ==============

Each chain has a port pair of its own, and ``scan_in`` and ``scan_out`` are
20 bits wide at the block. The modes are set by ``test_mode`` and
``scan_en`` as the following table shows.

===========  ==========  ===============  ============
Mode         ``clk``     ``test_mode``    ``scan_en``
===========  ==========  ===============  ============
``func``     7.8125 ns   0                0
``capture``  40 ns       1                free
``shift``    40 ns       1                1
===========  ==========  ===============  ============

Shift runs at 25 MHz. A full load takes as many shift cycles as the longest
chain, 1,292 cycles or 51.7 us. In ``shift`` mode ``scan_en`` forces the
clock gates open and the scan multiplexers onto the chain inputs.
``scan_en`` is timed as an input in ``capture`` mode, which checks its fall
after the last shift edge.

7 Keep-outs and halos
=====================

The keep-outs and halos inside each level are given in the following table,
from the layout flow's settings and the routed DEFs of the run. They are
part of the layout and need nothing from the chip.

=====  ==========================================  ===================================
Level  Keep-out                                    Size
=====  ==========================================  ===================================
Block  Channel between neighbouring lanes, no      36.96 um wide, full lane height
       cells
Block  Margin from the die edge to the lanes       3.36 um west and east, 3.78 um
                                                   north and south
Block  Gap between a bank and the spine's edge     3.78 um
Block  Halo on the banks' pin edges, no cells      20 um
Block  Rows beside and above or below a bank       2.88 um, 1.92 um
Lane   Halo on the SRAMs' pin edges, no cells      20 um
Lane   Rows beside and above or below an SRAM      2.88 um, 1.92 um
Lane   Channel between ``u_wm0`` and ``u_wm1``,    81.55 x 219.77 um
       no cells
Lane   TopMetal1 obstruction in the lane's LEF     whole outline, pins excepted
=====  ==========================================  ===================================

The lane's LEF keeps every shape within 1 um of its edge as drawn, so that the
block's router can reach the pins, and closes TopMetal1 over the whole lane.

The block's standard-cell rows run to the die edge in the spine, so the chip
needs a halo of its own around the block. No halo was derived for it, and no
check of the block inside a chip was run. The spacing rules that bind at the
block's edge are those of the kit (N-well spacing NW.b1 among them).

8 Antenna protection
====================

The lane's signal pins are protected by the block. The block places an
sg13g2_antennanp diode at each lane input pin and at each gate that a lane
output drives, 965 diodes over the four lanes in this run, and the
router adds its own where its check asks for them (9 more). The block's
last repair after its timing ECO keeps every gate 15 % under the ratios on
the final wires. The lane's LEF
carries the antenna areas of its signal pins
(``ANTENNAGATEAREA``, ``ANTENNADIFFAREA`` and the partial metal areas), which
the block's router reads.

The antenna checks of the run are given in the following table.

===============================  ==========================  ==========================================
Check                            Layout                      Result
===============================  ==========================  ==========================================
Sign-off antenna check           lane, and block with        0 nets over a rule at each level
                                 the lanes as views
Router's check after the final   lane, and block with        0 nets over the antenna ratio at each
route (route targets)            the lanes as views          level
Strict deck                      block's GDS with the four   0 gates at or over a limit, worst ratio
(``make check-antenna-strict``)  lanes merged                168.4 of 200 (Metal4, in the block),
                                                             167.5 of 200 inside a lane (Metal3),
                                                             116 gates listed from 75 % of a limit
===============================  ==========================  ==========================================

The strict deck (``make check-antenna-strict``) is a copy of the kit's
antenna deck that counts a layer's area only while no diffusion is joined by
that layer or below, and holds every gate to the limits without a diode (200
for the cumulative metal ratio, 20 for vias). The kit's own deck treats a
gate as protected once any diffusion joins its net, through whatever metal.
The worst gate of the strict deck lies in the block at (1,568.70,
1,165.00) um, in the hub between the two corridors, and the worst inside a
lane lies far from the lane's pins. Both keep more than 10 % in hand of the
limit.

Every port of the block meets a buffer first. Of the block's ports,
``smp_tdata[0]``, ``smp_tdata[23]`` and ``smp_tdata[31]`` carry a diode,
which the router added for the block's own wires. The chip's wire to a port
is counted against the buffer's gate and must be checked in the chip's
antenna run.

9 Fill, density and DRC
=======================

The block is delivered unfilled. The layout flow places filler cells
(sg13g2_fill_1, sg13g2_fill_2, sg13g2_fill_4 and sg13g2_fill_8) in the empty
sites of the rows, and no decap cells, because these break rule M1.b. Filler
cells are standard cells and not metal fill. The layout scripts, their hooks
and the GDS merge of commit fdc69ac hold no metal fill command, and the
block's GDS of the run has no shape on any of the kit's fill layers
(datatype 22 of Metal1 to TopMetal2). The chip must add metal fill over the
block and check density on the assembled chip.

The DRC decks and what was run of them are given in the following table.

===============================  ===============  ==============================================
Deck                             Run              Result or reason
===============================  ===============  ==============================================
Kit's main DRC deck (KLayout,    by the sign-off  0 violations at each level
590 rules)
Kit's extra rules                not run          off (``[decks] extra_rules``) in a design of
                                                  over 10,000 cells
Density rules                    not run          the block is unfilled, so density is a check
                                                  of the filled chip
Metal fill                       not run          left to the chip
TopMetal2 wide-line spacing      by make signoff  0 violations on the block's GDS
(TM2.bR, ``make check-tm2``)
Layout versus schematic          by the sign-off  passed at each level
===============================  ===============  ==============================================

The SRAMs are black boxes in both levels' DRC and layout-versus-schematic
checks, as the kit's own macros. The lane is a black box in the block's DRC
and is checked in its own run.

10 Timing corners and estimates
===============================

Both levels are timed at three corners with extracted wires, as the following
table shows. Setup is signed off at the slow corner and hold at the slow and
fast corners, in the ``func``, ``capture`` and ``shift`` modes. The setup
uncertainty is 0.25 ns and the hold uncertainty 50 ps, with a 5 % derate on
cells and nets, early and late.

=========  ========================  ====================  ===============
Corner     Standard cells            SRAMs                 Wires
=========  ========================  ====================  ===============
Slow       slow_1p08V_125C           slow_1p08V_125C       max RC
Typical    typ_1p20V_25C             typ_1p20V_25C         nominal RC
Fast       fast_1p32V_m40C           fast_1p32V_m55C       min RC
=========  ========================  ====================  ===============

The worst slack of each level at each corner in functional mode is given in
the following table (ns).

=====  ===========  ==========  ===========  ==========  ===========  ==========
Level  Setup, slow  Hold, slow  Setup, typ   Hold, typ   Setup, fast  Hold, fast
=====  ===========  ==========  ===========  ==========  ===========  ==========
Block  0.134        0.288       1.736        0.171       2.416        0.102
Lane   0.133        0.345       1.163        0.187       1.587        0.079
=====  ===========  ==========  ===========  ==========  ===========  ==========

The lane's worst setup path at the slow corner runs from
``u_fft_engine.u_butterfly_0.x_re[4]`` into the butterfly's product
register, and the block's from the read crossbar's bank data register
``u_read_xbar.bank_data[3]`` into the shared transform's
``u_snapshot_fft.result_b[15]``. The block's worst hold path at the fast
corner runs from ``u_snapshot_fft.result_hold[38]`` into bank 3's SRAM.
Under test (``capture`` and ``shift`` at 40 ns) the least setup slack is
22.13 ns in the lane and 22.55 ns in the block, and the least hold slack at
the slow corner 0.345 ns and 0.288 ns. These figures come from the sign-off
runs of run 29 (commit 6ba0d19).

The flat timing of both routed netlists (``make flat-timing``) reported no
failure in any mode at the slow and fast corners on the layouts of run 29.
Search Lane Port Budget, section 5 records the worst slack of each region on
release 1.1's layouts, with 0.522 ns of setup and 0.219 ns of hold as the
least across a lane boundary there.

The standard cells are timed on revision 0.1.3 of their Liberty, the flow
platform's copy, which the sign-off reads. The layout flow, the sign-off, the
flat timing, the hand-off's Liberty views and the reference pins of section
12.1 all use it. Synthesis and the kit as installed use revision 0.1.4. On
0.1.4 the lane's worst setup path read 0.213 ns slower over the same
parasitics (run 20 record, on release 1.1's lane), more than the lane's
present 0.133 ns of setup slack. On the present layouts, timed as the
sign-off times them at the slow corner in ``func`` mode with only the cells'
Liberty changed to the kit's 0.1.4, the lane's worst setup slack reads
-0.183 ns against 0.133 ns, with 74 endpoints below 0 (run 27 record,
section 5), and the block's, with the lanes through their own views,
-0.184 ns against 0.134 ns, with 7 endpoints below 0 (run 29 record,
section 5). A chip team that times the hand-off
netlist and SPEF with the kit's Liberty of revision 0.1.4 will see these
setup failures; on revision 0.1.3 both levels meet timing.

Some figures rest on models that stand in for a measurement, and are
estimates to that extent:

* The kit's SRAM Liberty files exist at slow_1p08V_125C, typ_1p20V_25C and
  fast_1p32V_m55C only. The SRAMs have no view at -40 C, and their -55 C view
  stands in at the fast corner, so every fast-corner figure of a path through
  an SRAM is an estimate.
* The extraction rules are nominal only. The max and min RC corners are the
  nominal capacitance scaled by 1.12 and 0.88.
* Power (section 4.4) and IR drop (section 4.3) are computed at the typical
  corner only, with the SRAMs' typical Liberty power tables, and no figure
  exists for them at the slow or fast corner.
* The block's power counts each lane with the figure of the lane's own run,
  because the lane's Liberty views are timing models without power.
* The lane's Liberty views are abstract timing models of the routed lane,
  written in a session of their own for each corner without
  ``set_driving_cell``. The block's sign-off times the lanes through these
  views, and the flat timing is the check across the lane boundary.

11 Delivery
===========

The delivery is built by ``make handoff`` into ``build/handoff/``. It holds
a folder for each level, the port budget record and a manifest, as the
following table shows.

===============================  =========================================================
Path                             Contents
===============================  =========================================================
``build/handoff/search_lane/``   LEF, GDS, Liberty at the slow, typical and fast corners,
                                 routed netlist, SPEF of each corner, and in ``sdc/`` one
                                 flat SDC for each of the ``func``, ``capture`` and
                                 ``shift`` modes
``build/handoff/picabo_acq/``    LEF, GDS with the four lanes merged, Liberty at the three
                                 corners, routed netlist, SPEF of each corner, and in
                                 ``sdc/`` one flat SDC for each mode
``build/handoff/``               Port budget record and manifest
===============================  =========================================================

Each file is named after its level, with its corner or mode in the name where
it has one, and each SDC after its mode. The manifest lists every file with
its size and SHA-256 checksum, and the commit from which the delivery was
built. The SDCs need no file outside the folder (section 12).

The lane's Liberty views are each written in a session of its own for its
corner, without ``set_driving_cell``, so that no port driver of the
constraints is counted into their arcs. The GDS of the block holds the
lane's layout in each of the four instances and needs no other file of the
lane. The lane's views are given for the timing and checks inside the block,
and the chip needs only those of ``picabo_acq``.

12 Hand-off constraints and symmetry
====================================

12.1 Port delays
----------------

The project's constraints count every port budget from the mean clock arrival
at the level's registers, which the sign-off's SDC procedures find in the
timing session that reads them. The hand-off SDCs hold the result instead. In
each, the input and output delays are set against the clock pin of one
register (``-reference_pin``), the one whose clock arrives nearest the mean.
The pin is found by ``make handoff`` in a session on the level's hand-off
netlist, the cells' Liberty (revision 0.1.3, section 10) and the slow SPEF, with the lane's Liberty for the
block, the clock propagated and the project's SDC of the mode read. The same
pin was found in all three modes. The pins are given in the following table.

=====  ==========================================================
Level  Reference pin
=====  ==========================================================
Block  ``u_code_gen.g_cache[2].cache_q[43]$_DFF_PP0_/CLK``
Lane   ``u_fft_engine.u_butterfly_0.raw_im[17]$_DFF_P_/CLK``
=====  ==========================================================

The arrival of each pin and the mean over all registers of its level are
given in the following table (ns), each the midpoint of the early and late
arrival of the clock's rising edge. The means are taken on the hand-off SPEF
over every register, and differ from the sign-off's figures of section 5.1.

=====  ===============  ======  ======  ===========
Level  Corner           Mean    Pin     Offset (ps)
=====  ===============  ======  ======  ===========
Block  slow_1p08V_125C  2.7035  2.7035  -0.0
Block  typ_1p20V_25C    1.6648  1.6693  +4.5
Block  fast_1p32V_m40C  1.1005  1.1005  -0.1
Lane   slow_1p08V_125C  1.3600  1.3606  +0.6
Lane   typ_1p20V_25C    0.8884  0.8893  +0.9
Lane   fast_1p32V_m40C  0.6136  0.6139  +0.3
=====  ===============  ======  ======  ===========

The pin is the one that the project's constraints choose in a session at the
slow corner, where setup is signed off and where the hand-off SDCs are read
back (section 12.2), so that their port slacks there equal those of the
project's constraints. The sign-off chooses its pin in each corner's session
anew, and at the typical and fast corners the block's hand-off pin arrives
4.5 ps after and 0.1 ps before the mean, the lane's within 1 ps of it; no
read-back at those corners was run on the present layouts. A read-back at
the fast corner on layouts of an earlier build, which ``make handoff`` does not run, found every port's hold slack
within 3.1 ps of the project's constraints and its setup slack within
23.3 ps. A pin
chosen at the slow and fast corners together moved the lane's port slacks at
the slow corner by 21 ps there, because a port slack follows the pin's late
or early arrival and not their midpoint.

The figures come from ``make handoff`` on the layouts of the release 1.2
sixth candidate (run 29). Release 1.1's pins were
``u_result_writer.lane_second[50]$_DFFE_PP0P_/CLK`` at the block and
``u_peak_tracker.list_power[3]$_DFF_PP0_/CLK`` at the lane, each within
20 ps of its mean. Each
hand-off SDC states its reference pin and the pin's arrival at the slow
corner in a comment above its port delays, and ``make handoff`` prints the
arrivals at every corner.

12.2 Stand-alone SDCs
---------------------

Each hand-off SDC is one flat file of SDC commands. The project's mode SDC is
read with every file that it sources, each condition on the mode is resolved
and each variable is replaced by its value, and the sign-off's procedures are
replaced by the reference pin of section 12.1. No SDC sources a file, and
none needs a file outside the hand-off folder. Each sets its clock
propagated, since both levels are delivered with their clock trees built.

``make handoff`` reads each hand-off SDC back in a timing session of its own
(OpenSTA) on the level's hand-off netlist, Liberty and slow SPEF, and the
project's SDC of the same mode in a second session on the same files. It
compares the worst setup and hold slack of every port and of the level's
worst path, and fails on a difference over 5 ps, on a port or a slack that
one side lacks, on any SDC line that gives an error or a warning, and on a
``source`` of a file outside the hand-off folder. It must first fail on each
bad case of a small design (a port delay 10 ps off, a missing port, a wrong
reference pin, a ``source`` of the sign-off's procedures or of another file
outside the folder, a misspelled command, an unknown port, a cut file and a
missing file) and pass on its generated SDC. The results of the run are given
in the following table.

=====  ====================  =====  ===============  ===============
Level  Modes                 Ports  Setup, largest   Hold, largest
                                    difference (ps)  difference (ps)
=====  ====================  =====  ===============  ===============
Block  func, capture, shift  149    0.000            0.000
Lane   func, capture, shift  199    0.000            0.000
=====  ====================  =====  ===============  ===============

12.3 Symmetry
-------------

Both LEFs state ``SYMMETRY X Y``, so the lane and the block may be placed in
R0, MX, MY and R180, and neither may be turned by 90 degrees. ``make handoff``
reads each level's LEF back, places it once in each of the four orientations
side by side, and checks that each instance covers the LEF's size and that
every pin shape lands where the orientation puts it, with every signal pin
inside the placed outline. The lane's TopMetal1 supply pins overhang its
outline by 0.63 um, as section 2.2 gives, and the block's do not. The check
must first fail on a LEF without ``SYMMETRY``, one with ``SYMMETRY X`` only
and one with a signal pin outside its outline.

12.4 Changes since release 1.0
------------------------------

The hand-off changes since release 1.0 are the following.

* The SDC of each mode is one flat file with its port delays against a named
  register clock pin. The project's level SDCs (``search_lane.sdc`` and
  ``picabo_acq.sdc``), which each mode SDC sourced, are no longer delivered.
* The LEFs of the lane and the block state ``SYMMETRY X Y``.
* ``make handoff`` reads back the lane's LEF and Liberty as well as the
  block's, places both LEFs in the four orientations and compares the port
  slacks of every hand-off SDC with those of the project's constraints.
* The lane is fed from TopMetal1 pins 107.52 um apart, at 390 (VDD) and 420
  (VSS) TopVia2 feed points an instance (section 4.1), and the drops and
  currents of section 4 are those of the new grids.
* The views and SPEF files come from layouts that the flow timed on the
  sign-off's RC corners, with every driver under 90 % of its load and slew
  limits at the slow corner.
* The block's side of every lane port keeps the lane's revised budget at
  every instance (Search Lane Port Budget, section 5).

12.5 Changes since the first cut of release 1.1
-----------------------------------------------

The first cut of release 1.1 (commit 936325d) delivered the same lane and
another layout of the block. The block's delivery files changed as follows.

* The block's supply columns within 14.4 um of the banks' edges that face
  the hub no longer join the rails below them. Its worst drop rose from
  0.4592 % to 0.5703 % (VDD) and from 0.4913 % to 0.5344 % (VSS), beside
  ``u_bank3`` in the hub (section 4.3).
* The block's layout times ``rst_n`` and ``scan_en`` against the lane's
  budget under test, and its side of every lane port keeps the budget.
* The block's mean clock arrival at its port registers at the slow corner
  moved from 2.155 ns to 2.544 ns, and the spread there from 0.178 ns to
  0.277 ns (section 5.1). Its port budgets count from the new mean, and the
  hand-off SDCs name a new reference pin (section 12.1).
* The block's worst setup slack at the slow corner is 0.342 ns (was
  0.202 ns), its worst hold slack at the fast corner 0.102 ns (was 0.081 ns),
  and its workload power 117.78 mW (was 117.64 mW).

12.6 Changes in release 1.2
---------------------------

Release 1.2's sixth candidate changes the delivery files of both levels as
follows.

* Both levels gate their clocks by phase (Picabo-ACQ Specification, section
  8.4), so the supply current follows the phase. The block's workload power
  is 99.71 mW (was 117.78 mW) and the lane's 21.46 mW (was 23.78 mW)
  (section 4.4), and a block that waits with its clock running draws
  13.0 mW (was 35.0 mW, run 29 record).
* Both levels carry spare cells (section 13), which add cells to the
  netlists and the GDS and no port.
* The block's mean clock arrival at its port registers at the slow corner is
  2.737 ns (was 2.544 ns), with a spread of 0.357 ns (was 0.277 ns), and its
  tree hangs the lanes' clock pins at a set offset ahead of its own
  registers (section 5.1). The hand-off SDCs name new reference pins
  (section 12.1).
* The block's worst setup slack at the slow corner is 0.134 ns (was
  0.342 ns) and its worst hold slack at the fast corner 0.102 ns (as
  before). The lane's are 0.133 ns and 0.079 ns.
* The block's corridors hold fewer cells and its rails through them fewer
  via stacks (Picabo-ACQ Specification, sections 9.6 and 12), and its
  synthesized netlist has 29,481 cells. Its worst static IR drop in the
  sign-off is 0.51 % of the supply (limit 1.5 %, section 4.3). Its global
  route keeps the upper layers on their tracks, which changed the block's
  wires but not its placement.
* The final DEF, from which the GDS is merged, writes the straight wires
  through a junction of four wire ends and a via as single wires. The GDS
  shapes are the same.
* The block's command and sample ports follow Picabo-ACQ Interfaces,
  sections 4.2, 5.1 and 5.2 where the third candidate did not: a START on an
  empty list ends without a cycle in ``SEARCH``, a beat one edge after a
  RELEASE starts a capture, and a LIST rejected with BAD_LENGTH empties the
  list whatever its count (run 27 record). A RELEASE, or a START with
  release on an empty list, sent right behind rejected packets now changes
  the phase at the edge after its last word, since ``cmd_tready`` falls
  while the parser's STATUS slot is full or being filled (Picabo-ACQ
  Interfaces, section 5.1; run 28 record). A rejected packet's last word
  that waits in the parser for the parser's STATUS slot keeps the outcome
  of the phase of its transfer, so a START or RELEASE sent in
  ``TRANSFORM`` or ``SEARCH`` is no longer accepted, nor given NOT_READY
  in place of BUSY, and a LIST header sent in ``SEARCH`` no longer empties
  the list, when that phase ends during the wait (Picabo-ACQ Interfaces,
  section 4.2; run 29 record). The block was laid out again
  for this, with new cell names and places, and its spare cells stand
  where section 13 lists them.

13 Spare cells
==============

Both levels carry clusters of spare cells for changes in the metal layers
alone (Picabo-ACQ Specification, section 9.5). Each cluster holds a NAND2, a
NOR2, an AND-OR (``sg13g2_a21o_1``), an inverter, a buffer, a 2-input
multiplexer, an XOR2 and a plain flop with reset (``sg13g2_dfrbp_1``), with
their outputs open, and two ``sg13g2_tielo`` cells and one ``sg13g2_tiehi``
cell that hold their inputs. The flop's ``D`` and ``CLK`` are held low and
its ``RESET_B`` high, so it is on no scan chain and no clock tree. A change
that uses a spare cell cuts the wire from its tie and joins the new net in
its place. Every spare instance name begins with ``spare_``, followed by the
cluster's number.

.. Generated by scripts/spare_list.py, begin

This part is generated by ``scripts/spare_list.py`` (``make spare-list``) from
the final DEFs of both levels (run 29, the layouts of commit 6ba0d19). Places
are the lower left corners of the cells, in each level's own coordinates, and a
lane instance's spares stand where its origin and orientation (section 2.1) put
them.

The spare cells of ``search_lane`` (20 clusters, 220 cells) are listed in the
following table.

=======  ======================  ==============  ========  ======  ===========
Cluster  Instance                Cell            x (um)    y (um)  Orientation
=======  ======================  ==============  ========  ======  ===========
00       ``spare_00_a21o_1``     sg13g2_a21o_1   40.32     559.44  R0
00       ``spare_00_buf_1``      sg13g2_buf_1    49.92     563.22  MX
00       ``spare_00_dfrbp_1``    sg13g2_dfrbp_1  36.00     567.00  R0
00       ``spare_00_inv_1``      sg13g2_inv_1    45.60     559.44  R0
00       ``spare_00_mux2_1``     sg13g2_mux2_1   47.04     559.44  R0
00       ``spare_00_nand2_1``    sg13g2_nand2_1  37.92     563.22  MX
00       ``spare_00_nor2_1``     sg13g2_nor2_1   38.40     559.44  R0
00       ``spare_00_tiehigh_0``  sg13g2_tiehi    36.00     563.22  MX
00       ``spare_00_tielow_0``   sg13g2_tielo    30.72     563.22  MX
00       ``spare_00_tielow_1``   sg13g2_tielo    34.08     563.22  MX
00       ``spare_00_xor2_1``     sg13g2_xor2_1   31.20     570.78  MX
01       ``spare_01_a21o_1``     sg13g2_a21o_1   127.20    563.22  MX
01       ``spare_01_buf_1``      sg13g2_buf_1    134.40    563.22  MX
01       ``spare_01_dfrbp_1``    sg13g2_dfrbp_1  121.44    567.00  R0
01       ``spare_01_inv_1``      sg13g2_inv_1    130.56    563.22  MX
01       ``spare_01_mux2_1``     sg13g2_mux2_1   136.32    563.22  MX
01       ``spare_01_nand2_1``    sg13g2_nand2_1  123.36    559.44  R0
01       ``spare_01_nor2_1``     sg13g2_nor2_1   123.84    563.22  MX
01       ``spare_01_tiehigh_0``  sg13g2_tiehi    120.00    563.22  MX
01       ``spare_01_tielow_0``   sg13g2_tielo    116.16    563.22  MX
01       ``spare_01_tielow_1``   sg13g2_tielo    118.08    563.22  MX
01       ``spare_01_xor2_1``     sg13g2_xor2_1   122.40    570.78  MX
02       ``spare_02_a21o_1``     sg13g2_a21o_1   210.72    563.22  MX
02       ``spare_02_buf_1``      sg13g2_buf_1    221.76    567.00  R0
02       ``spare_02_dfrbp_1``    sg13g2_dfrbp_1  215.52    563.22  MX
02       ``spare_02_inv_1``      sg13g2_inv_1    214.08    563.22  MX
02       ``spare_02_mux2_1``     sg13g2_mux2_1   223.68    567.00  R0
02       ``spare_02_nand2_1``    sg13g2_nand2_1  205.44    559.44  R0
02       ``spare_02_nor2_1``     sg13g2_nor2_1   208.80    563.22  MX
02       ``spare_02_tiehigh_0``  sg13g2_tiehi    206.88    563.22  MX
02       ``spare_02_tielow_0``   sg13g2_tielo    199.20    563.22  MX
02       ``spare_02_tielow_1``   sg13g2_tielo    201.12    563.22  MX
02       ``spare_02_xor2_1``     sg13g2_xor2_1   203.04    563.22  MX
03       ``spare_03_a21o_1``     sg13g2_a21o_1   301.92    559.44  R0
03       ``spare_03_buf_1``      sg13g2_buf_1    310.56    559.44  R0
03       ``spare_03_dfrbp_1``    sg13g2_dfrbp_1  293.76    570.78  MX
03       ``spare_03_inv_1``      sg13g2_inv_1    309.12    559.44  R0
03       ``spare_03_mux2_1``     sg13g2_mux2_1   304.80    563.22  MX
03       ``spare_03_nand2_1``    sg13g2_nand2_1  296.64    563.22  MX
03       ``spare_03_nor2_1``     sg13g2_nor2_1   297.60    559.44  R0
03       ``spare_03_tiehigh_0``  sg13g2_tiehi    294.72    563.22  MX
03       ``spare_03_tielow_0``   sg13g2_tielo    280.80    559.44  R0
03       ``spare_03_tielow_1``   sg13g2_tielo    288.96    563.22  MX
03       ``spare_03_xor2_1``     sg13g2_xor2_1   291.84    567.00  R0
04       ``spare_04_a21o_1``     sg13g2_a21o_1   385.92    559.44  R0
04       ``spare_04_buf_1``      sg13g2_buf_1    390.72    559.44  R0
04       ``spare_04_dfrbp_1``    sg13g2_dfrbp_1  382.08    567.00  R0
04       ``spare_04_inv_1``      sg13g2_inv_1    389.28    559.44  R0
04       ``spare_04_mux2_1``     sg13g2_mux2_1   390.72    563.22  MX
04       ``spare_04_nand2_1``    sg13g2_nand2_1  380.16    559.44  R0
04       ``spare_04_nor2_1``     sg13g2_nor2_1   383.52    563.22  MX
04       ``spare_04_tiehigh_0``  sg13g2_tiehi    376.32    563.22  MX
04       ``spare_04_tielow_0``   sg13g2_tielo    374.40    563.22  MX
04       ``spare_04_tielow_1``   sg13g2_tielo    372.96    559.44  R0
04       ``spare_04_xor2_1``     sg13g2_xor2_1   373.92    570.78  MX
05       ``spare_05_a21o_1``     sg13g2_a21o_1   468.00    559.44  R0
05       ``spare_05_buf_1``      sg13g2_buf_1    476.16    563.22  MX
05       ``spare_05_dfrbp_1``    sg13g2_dfrbp_1  466.08    567.00  R0
05       ``spare_05_inv_1``      sg13g2_inv_1    473.76    559.44  R0
05       ``spare_05_mux2_1``     sg13g2_mux2_1   478.08    563.22  MX
05       ``spare_05_nand2_1``    sg13g2_nand2_1  465.12    563.22  MX
05       ``spare_05_nor2_1``     sg13g2_nor2_1   467.04    563.22  MX
05       ``spare_05_tiehigh_0``  sg13g2_tiehi    463.20    563.22  MX
05       ``spare_05_tielow_0``   sg13g2_tielo    456.96    563.22  MX
05       ``spare_05_tielow_1``   sg13g2_tielo    461.28    563.22  MX
05       ``spare_05_xor2_1``     sg13g2_xor2_1   459.36    570.78  MX
06       ``spare_06_a21o_1``     sg13g2_a21o_1   553.92    563.22  MX
06       ``spare_06_buf_1``      sg13g2_buf_1    559.68    563.22  MX
06       ``spare_06_dfrbp_1``    sg13g2_dfrbp_1  551.52    567.00  R0
06       ``spare_06_inv_1``      sg13g2_inv_1    557.76    563.22  MX
06       ``spare_06_mux2_1``     sg13g2_mux2_1   561.60    563.22  MX
06       ``spare_06_nand2_1``    sg13g2_nand2_1  552.00    563.22  MX
06       ``spare_06_nor2_1``     sg13g2_nor2_1   551.04    559.44  R0
06       ``spare_06_tiehigh_0``  sg13g2_tiehi    549.12    559.44  R0
06       ``spare_06_tielow_0``   sg13g2_tielo    544.32    563.22  MX
06       ``spare_06_tielow_1``   sg13g2_tielo    546.24    563.22  MX
06       ``spare_06_xor2_1``     sg13g2_xor2_1   548.64    570.78  MX
07       ``spare_07_a21o_1``     sg13g2_a21o_1   641.76    563.22  MX
07       ``spare_07_buf_1``      sg13g2_buf_1    645.12    559.44  R0
07       ``spare_07_dfrbp_1``    sg13g2_dfrbp_1  637.44    570.78  MX
07       ``spare_07_inv_1``      sg13g2_inv_1    645.12    563.22  MX
07       ``spare_07_mux2_1``     sg13g2_mux2_1   647.52    555.66  MX
07       ``spare_07_nand2_1``    sg13g2_nand2_1  637.92    563.22  MX
07       ``spare_07_nor2_1``     sg13g2_nor2_1   639.84    563.22  MX
07       ``spare_07_tiehigh_0``  sg13g2_tiehi    632.16    563.22  MX
07       ``spare_07_tielow_0``   sg13g2_tielo    625.92    563.22  MX
07       ``spare_07_tielow_1``   sg13g2_tielo    627.84    563.22  MX
07       ``spare_07_xor2_1``     sg13g2_xor2_1   627.36    570.78  MX
08       ``spare_08_a21o_1``     sg13g2_a21o_1   724.32    563.22  MX
08       ``spare_08_buf_1``      sg13g2_buf_1    732.96    563.22  MX
08       ``spare_08_dfrbp_1``    sg13g2_dfrbp_1  722.88    567.00  R0
08       ``spare_08_inv_1``      sg13g2_inv_1    731.52    563.22  MX
08       ``spare_08_mux2_1``     sg13g2_mux2_1   734.40    559.44  R0
08       ``spare_08_nand2_1``    sg13g2_nand2_1  720.48    563.22  MX
08       ``spare_08_nor2_1``     sg13g2_nor2_1   722.40    563.22  MX
08       ``spare_08_tiehigh_0``  sg13g2_tiehi    718.56    563.22  MX
08       ``spare_08_tielow_0``   sg13g2_tielo    713.76    555.66  MX
08       ``spare_08_tielow_1``   sg13g2_tielo    712.80    567.00  R0
08       ``spare_08_xor2_1``     sg13g2_xor2_1   716.64    567.00  R0
09       ``spare_09_a21o_1``     sg13g2_a21o_1   812.64    559.44  R0
09       ``spare_09_buf_1``      sg13g2_buf_1    817.44    559.44  R0
09       ``spare_09_dfrbp_1``    sg13g2_dfrbp_1  800.64    570.78  MX
09       ``spare_09_inv_1``      sg13g2_inv_1    816.00    559.44  R0
09       ``spare_09_mux2_1``     sg13g2_mux2_1   820.32    563.22  MX
09       ``spare_09_nand2_1``    sg13g2_nand2_1  809.76    563.22  MX
09       ``spare_09_nor2_1``     sg13g2_nor2_1   808.32    559.44  R0
09       ``spare_09_tiehigh_0``  sg13g2_tiehi    804.00    559.44  R0
09       ``spare_09_tielow_0``   sg13g2_tielo    802.08    559.44  R0
09       ``spare_09_tielow_1``   sg13g2_tielo    805.92    563.22  MX
09       ``spare_09_xor2_1``     sg13g2_xor2_1   801.60    574.56  R0
10       ``spare_10_a21o_1``     sg13g2_a21o_1   898.56    563.22  MX
10       ``spare_10_buf_1``      sg13g2_buf_1    903.36    563.22  MX
10       ``spare_10_dfrbp_1``    sg13g2_dfrbp_1  890.40    567.00  R0
10       ``spare_10_inv_1``      sg13g2_inv_1    901.92    563.22  MX
10       ``spare_10_mux2_1``     sg13g2_mux2_1   905.28    563.22  MX
10       ``spare_10_nand2_1``    sg13g2_nand2_1  894.72    563.22  MX
10       ``spare_10_nor2_1``     sg13g2_nor2_1   893.76    559.44  R0
10       ``spare_10_tiehigh_0``  sg13g2_tiehi    892.80    563.22  MX
10       ``spare_10_tielow_0``   sg13g2_tielo    885.12    563.22  MX
10       ``spare_10_tielow_1``   sg13g2_tielo    887.04    563.22  MX
10       ``spare_10_xor2_1``     sg13g2_xor2_1   888.96    563.22  MX
11       ``spare_11_a21o_1``     sg13g2_a21o_1   983.52    563.22  MX
11       ``spare_11_buf_1``      sg13g2_buf_1    987.84    559.44  R0
11       ``spare_11_dfrbp_1``    sg13g2_dfrbp_1  979.20    567.00  R0
11       ``spare_11_inv_1``      sg13g2_inv_1    986.88    563.22  MX
11       ``spare_11_mux2_1``     sg13g2_mux2_1   993.12    563.22  MX
11       ``spare_11_nand2_1``    sg13g2_nand2_1  976.80    559.44  R0
11       ``spare_11_nor2_1``     sg13g2_nor2_1   978.72    559.44  R0
11       ``spare_11_tiehigh_0``  sg13g2_tiehi    976.80    563.22  MX
11       ``spare_11_tielow_0``   sg13g2_tielo    972.96    563.22  MX
11       ``spare_11_tielow_1``   sg13g2_tielo    974.88    563.22  MX
11       ``spare_11_xor2_1``     sg13g2_xor2_1   970.56    567.00  R0
12       ``spare_12_a21o_1``     sg13g2_a21o_1   1,068.48  563.22  MX
12       ``spare_12_buf_1``      sg13g2_buf_1    1,073.28  563.22  MX
12       ``spare_12_dfrbp_1``    sg13g2_dfrbp_1  1,068.96  567.00  R0
12       ``spare_12_inv_1``      sg13g2_inv_1    1,071.84  563.22  MX
12       ``spare_12_mux2_1``     sg13g2_mux2_1   1,077.60  563.22  MX
12       ``spare_12_nand2_1``    sg13g2_nand2_1  1,064.64  563.22  MX
12       ``spare_12_nor2_1``     sg13g2_nor2_1   1,066.56  563.22  MX
12       ``spare_12_tiehigh_0``  sg13g2_tiehi    1,062.72  563.22  MX
12       ``spare_12_tielow_0``   sg13g2_tielo    1,055.04  563.22  MX
12       ``spare_12_tielow_1``   sg13g2_tielo    1,056.96  563.22  MX
12       ``spare_12_xor2_1``     sg13g2_xor2_1   1,058.88  563.22  MX
13       ``spare_13_a21o_1``     sg13g2_a21o_1   1,153.44  563.22  MX
13       ``spare_13_buf_1``      sg13g2_buf_1    1,156.32  559.44  R0
13       ``spare_13_dfrbp_1``    sg13g2_dfrbp_1  1,149.12  567.00  R0
13       ``spare_13_inv_1``      sg13g2_inv_1    1,158.24  563.22  MX
13       ``spare_13_mux2_1``     sg13g2_mux2_1   1,163.52  559.44  R0
13       ``spare_13_nand2_1``    sg13g2_nand2_1  1,147.68  563.22  MX
13       ``spare_13_nor2_1``     sg13g2_nor2_1   1,149.60  563.22  MX
13       ``spare_13_tiehigh_0``  sg13g2_tiehi    1,148.16  559.44  R0
13       ``spare_13_tielow_0``   sg13g2_tielo    1,143.84  563.22  MX
13       ``spare_13_tielow_1``   sg13g2_tielo    1,145.76  563.22  MX
13       ``spare_13_xor2_1``     sg13g2_xor2_1   1,142.88  570.78  MX
14       ``spare_14_a21o_1``     sg13g2_a21o_1   1,243.68  559.44  R0
14       ``spare_14_buf_1``      sg13g2_buf_1    1,243.20  563.22  MX
14       ``spare_14_dfrbp_1``    sg13g2_dfrbp_1  1,236.00  570.78  MX
14       ``spare_14_inv_1``      sg13g2_inv_1    1,241.76  563.22  MX
14       ``spare_14_mux2_1``     sg13g2_mux2_1   1,245.12  563.22  MX
14       ``spare_14_nand2_1``    sg13g2_nand2_1  1,234.08  563.22  MX
14       ``spare_14_nor2_1``     sg13g2_nor2_1   1,236.00  563.22  MX
14       ``spare_14_tiehigh_0``  sg13g2_tiehi    1,232.16  563.22  MX
14       ``spare_14_tielow_0``   sg13g2_tielo    1,228.32  563.22  MX
14       ``spare_14_tielow_1``   sg13g2_tielo    1,230.24  563.22  MX
14       ``spare_14_xor2_1``     sg13g2_xor2_1   1,231.20  567.00  R0
15       ``spare_15_a21o_1``     sg13g2_a21o_1   1,325.28  559.44  R0
15       ``spare_15_buf_1``      sg13g2_buf_1    1,330.56  563.22  MX
15       ``spare_15_dfrbp_1``    sg13g2_dfrbp_1  1,317.12  567.00  R0
15       ``spare_15_inv_1``      sg13g2_inv_1    1,330.56  559.44  R0
15       ``spare_15_mux2_1``     sg13g2_mux2_1   1,332.48  563.22  MX
15       ``spare_15_nand2_1``    sg13g2_nand2_1  1,322.88  563.22  MX
15       ``spare_15_nor2_1``     sg13g2_nor2_1   1,324.80  563.22  MX
15       ``spare_15_tiehigh_0``  sg13g2_tiehi    1,320.96  563.22  MX
15       ``spare_15_tielow_0``   sg13g2_tielo    1,310.88  559.44  R0
15       ``spare_15_tielow_1``   sg13g2_tielo    1,319.04  563.22  MX
15       ``spare_15_xor2_1``     sg13g2_xor2_1   1,315.20  570.78  MX
16       ``spare_16_a21o_1``     sg13g2_a21o_1   1,410.24  559.44  R0
16       ``spare_16_buf_1``      sg13g2_buf_1    1,415.04  559.44  R0
16       ``spare_16_dfrbp_1``    sg13g2_dfrbp_1  1,406.40  567.00  R0
16       ``spare_16_inv_1``      sg13g2_inv_1    1,413.60  559.44  R0
16       ``spare_16_mux2_1``     sg13g2_mux2_1   1,420.32  563.22  MX
16       ``spare_16_nand2_1``    sg13g2_nand2_1  1,404.48  563.22  MX
16       ``spare_16_nor2_1``     sg13g2_nor2_1   1,410.24  563.22  MX
16       ``spare_16_tiehigh_0``  sg13g2_tiehi    1,402.56  563.22  MX
16       ``spare_16_tielow_0``   sg13g2_tielo    1,398.72  563.22  MX
16       ``spare_16_tielow_1``   sg13g2_tielo    1,400.64  563.22  MX
16       ``spare_16_xor2_1``     sg13g2_xor2_1   1,399.68  570.78  MX
17       ``spare_17_a21o_1``     sg13g2_a21o_1   197.76    219.24  R0
17       ``spare_17_buf_1``      sg13g2_buf_1    207.84    219.24  R0
17       ``spare_17_dfrbp_1``    sg13g2_dfrbp_1  193.92    223.02  MX
17       ``spare_17_inv_1``      sg13g2_inv_1    201.12    219.24  R0
17       ``spare_17_mux2_1``     sg13g2_mux2_1   208.32    211.68  R0
17       ``spare_17_nand2_1``    sg13g2_nand2_1  190.56    219.24  R0
17       ``spare_17_nor2_1``     sg13g2_nor2_1   193.92    219.24  R0
17       ``spare_17_tiehigh_0``  sg13g2_tiehi    188.64    219.24  R0
17       ``spare_17_tielow_0``   sg13g2_tielo    183.36    219.24  R0
17       ``spare_17_tielow_1``   sg13g2_tielo    185.28    219.24  R0
17       ``spare_17_xor2_1``     sg13g2_xor2_1   190.56    230.58  MX
18       ``spare_18_a21o_1``     sg13g2_a21o_1   592.32    219.24  R0
18       ``spare_18_buf_1``      sg13g2_buf_1    595.68    219.24  R0
18       ``spare_18_dfrbp_1``    sg13g2_dfrbp_1  584.64    226.80  R0
18       ``spare_18_inv_1``      sg13g2_inv_1    585.60    223.02  MX
18       ``spare_18_mux2_1``     sg13g2_mux2_1   599.04    219.24  R0
18       ``spare_18_nand2_1``    sg13g2_nand2_1  590.40    219.24  R0
18       ``spare_18_nor2_1``     sg13g2_nor2_1   584.64    219.24  R0
18       ``spare_18_tiehigh_0``  sg13g2_tiehi    582.72    219.24  R0
18       ``spare_18_tielow_0``   sg13g2_tielo    578.88    219.24  R0
18       ``spare_18_tielow_1``   sg13g2_tielo    580.80    219.24  R0
18       ``spare_18_xor2_1``     sg13g2_xor2_1   588.00    230.58  MX
19       ``spare_19_a21o_1``     sg13g2_a21o_1   726.24    801.36  R0
19       ``spare_19_buf_1``      sg13g2_buf_1    733.44    801.36  R0
19       ``spare_19_dfrbp_1``    sg13g2_dfrbp_1  723.36    805.14  MX
19       ``spare_19_inv_1``      sg13g2_inv_1    729.60    801.36  R0
19       ``spare_19_mux2_1``     sg13g2_mux2_1   735.36    801.36  R0
19       ``spare_19_nand2_1``    sg13g2_nand2_1  722.40    801.36  R0
19       ``spare_19_nor2_1``     sg13g2_nor2_1   724.32    801.36  R0
19       ``spare_19_tiehigh_0``  sg13g2_tiehi    720.48    801.36  R0
19       ``spare_19_tielow_0``   sg13g2_tielo    714.72    801.36  R0
19       ``spare_19_tielow_1``   sg13g2_tielo    717.12    797.58  MX
19       ``spare_19_xor2_1``     sg13g2_xor2_1   714.72    805.14  MX
=======  ======================  ==============  ========  ======  ===========

The spare cells of ``picabo_acq`` (35 clusters, 385 cells) are listed in the
following table.

=======  ======================  ==============  ========  ========  ===========
Cluster  Instance                Cell            x (um)    y (um)    Orientation
=======  ======================  ==============  ========  ========  ===========
00       ``spare_00_a21o_1``     sg13g2_a21o_1   92.16     960.12    R0
00       ``spare_00_buf_1``      sg13g2_buf_1    98.88     963.90    MX
00       ``spare_00_dfrbp_1``    sg13g2_dfrbp_1  89.28     971.46    MX
00       ``spare_00_inv_1``      sg13g2_inv_1    97.44     963.90    MX
00       ``spare_00_mux2_1``     sg13g2_mux2_1   103.20    971.46    MX
00       ``spare_00_nand2_1``    sg13g2_nand2_1  84.00     967.68    R0
00       ``spare_00_nor2_1``     sg13g2_nor2_1   85.92     967.68    R0
00       ``spare_00_tiehigh_0``  sg13g2_tiehi    89.76     975.24    R0
00       ``spare_00_tielow_0``   sg13g2_tielo    83.52     971.46    MX
00       ``spare_00_tielow_1``   sg13g2_tielo    76.80     963.90    MX
00       ``spare_00_xor2_1``     sg13g2_xor2_1   85.44     971.46    MX
01       ``spare_01_a21o_1``     sg13g2_a21o_1   279.84    967.68    R0
01       ``spare_01_buf_1``      sg13g2_buf_1    284.64    967.68    R0
01       ``spare_01_dfrbp_1``    sg13g2_dfrbp_1  274.56    971.46    MX
01       ``spare_01_inv_1``      sg13g2_inv_1    283.20    967.68    R0
01       ``spare_01_mux2_1``     sg13g2_mux2_1   288.48    967.68    R0
01       ``spare_01_nand2_1``    sg13g2_nand2_1  276.00    967.68    R0
01       ``spare_01_nor2_1``     sg13g2_nor2_1   277.92    967.68    R0
01       ``spare_01_tiehigh_0``  sg13g2_tiehi    274.08    967.68    R0
01       ``spare_01_tielow_0``   sg13g2_tielo    270.24    967.68    R0
01       ``spare_01_tielow_1``   sg13g2_tielo    272.16    967.68    R0
01       ``spare_01_xor2_1``     sg13g2_xor2_1   277.44    975.24    R0
02       ``spare_02_a21o_1``     sg13g2_a21o_1   61.92     1,103.76  R0
02       ``spare_02_buf_1``      sg13g2_buf_1    67.68     1,099.98  MX
02       ``spare_02_dfrbp_1``    sg13g2_dfrbp_1  58.08     1,111.32  R0
02       ``spare_02_inv_1``      sg13g2_inv_1    66.24     1,099.98  MX
02       ``spare_02_mux2_1``     sg13g2_mux2_1   66.72     1,103.76  R0
02       ``spare_02_nand2_1``    sg13g2_nand2_1  58.08     1,103.76  R0
02       ``spare_02_nor2_1``     sg13g2_nor2_1   60.00     1,103.76  R0
02       ``spare_02_tiehigh_0``  sg13g2_tiehi    56.16     1,103.76  R0
02       ``spare_02_tielow_0``   sg13g2_tielo    51.36     1,103.76  R0
02       ``spare_02_tielow_1``   sg13g2_tielo    54.24     1,103.76  R0
02       ``spare_02_xor2_1``     sg13g2_xor2_1   51.36     1,107.54  MX
03       ``spare_03_a21o_1``     sg13g2_a21o_1   188.16    1,103.76  R0
03       ``spare_03_buf_1``      sg13g2_buf_1    191.52    1,099.98  MX
03       ``spare_03_dfrbp_1``    sg13g2_dfrbp_1  181.92    1,107.54  MX
03       ``spare_03_inv_1``      sg13g2_inv_1    190.08    1,099.98  MX
03       ``spare_03_mux2_1``     sg13g2_mux2_1   193.44    1,099.98  MX
03       ``spare_03_nand2_1``    sg13g2_nand2_1  180.48    1,103.76  R0
03       ``spare_03_nor2_1``     sg13g2_nor2_1   182.40    1,103.76  R0
03       ``spare_03_tiehigh_0``  sg13g2_tiehi    178.56    1,103.76  R0
03       ``spare_03_tielow_0``   sg13g2_tielo    178.56    1,099.98  MX
03       ``spare_03_tielow_1``   sg13g2_tielo    176.64    1,103.76  R0
03       ``spare_03_xor2_1``     sg13g2_xor2_1   175.20    1,107.54  MX
04       ``spare_04_a21o_1``     sg13g2_a21o_1   311.52    1,103.76  R0
04       ``spare_04_buf_1``      sg13g2_buf_1    316.32    1,103.76  R0
04       ``spare_04_dfrbp_1``    sg13g2_dfrbp_1  309.60    1,107.54  MX
04       ``spare_04_inv_1``      sg13g2_inv_1    314.88    1,103.76  R0
04       ``spare_04_mux2_1``     sg13g2_mux2_1   321.12    1,099.98  MX
04       ``spare_04_nand2_1``    sg13g2_nand2_1  305.28    1,103.76  R0
04       ``spare_04_nor2_1``     sg13g2_nor2_1   309.60    1,103.76  R0
04       ``spare_04_tiehigh_0``  sg13g2_tiehi    303.36    1,103.76  R0
04       ``spare_04_tielow_0``   sg13g2_tielo    299.52    1,103.76  R0
04       ``spare_04_tielow_1``   sg13g2_tielo    301.44    1,103.76  R0
04       ``spare_04_xor2_1``     sg13g2_xor2_1   301.44    1,107.54  MX
05       ``spare_05_a21o_1``     sg13g2_a21o_1   93.60     1,239.84  R0
05       ``spare_05_buf_1``      sg13g2_buf_1    96.96     1,239.84  R0
05       ``spare_05_dfrbp_1``    sg13g2_dfrbp_1  91.20     1,247.40  R0
05       ``spare_05_inv_1``      sg13g2_inv_1    95.52     1,243.62  MX
05       ``spare_05_mux2_1``     sg13g2_mux2_1   98.88     1,239.84  R0
05       ``spare_05_nand2_1``    sg13g2_nand2_1  88.32     1,243.62  MX
05       ``spare_05_nor2_1``     sg13g2_nor2_1   90.72     1,243.62  MX
05       ``spare_05_tiehigh_0``  sg13g2_tiehi    86.40     1,243.62  MX
05       ``spare_05_tielow_0``   sg13g2_tielo    82.56     1,243.62  MX
05       ``spare_05_tielow_1``   sg13g2_tielo    84.48     1,243.62  MX
05       ``spare_05_xor2_1``     sg13g2_xor2_1   82.08     1,251.18  MX
06       ``spare_06_a21o_1``     sg13g2_a21o_1   279.84    1,243.62  MX
06       ``spare_06_buf_1``      sg13g2_buf_1    284.64    1,243.62  MX
06       ``spare_06_dfrbp_1``    sg13g2_dfrbp_1  270.72    1,247.40  R0
06       ``spare_06_inv_1``      sg13g2_inv_1    283.20    1,243.62  MX
06       ``spare_06_mux2_1``     sg13g2_mux2_1   286.56    1,243.62  MX
06       ``spare_06_nand2_1``    sg13g2_nand2_1  276.00    1,243.62  MX
06       ``spare_06_nor2_1``     sg13g2_nor2_1   277.92    1,243.62  MX
06       ``spare_06_tiehigh_0``  sg13g2_tiehi    274.08    1,243.62  MX
06       ``spare_06_tielow_0``   sg13g2_tielo    267.84    1,243.62  MX
06       ``spare_06_tielow_1``   sg13g2_tielo    269.76    1,243.62  MX
06       ``spare_06_xor2_1``     sg13g2_xor2_1   266.88    1,247.40  R0
07       ``spare_07_a21o_1``     sg13g2_a21o_1   65.28     1,375.92  R0
07       ``spare_07_buf_1``      sg13g2_buf_1    70.08     1,375.92  R0
07       ``spare_07_dfrbp_1``    sg13g2_dfrbp_1  57.12     1,383.48  R0
07       ``spare_07_inv_1``      sg13g2_inv_1    68.64     1,375.92  R0
07       ``spare_07_mux2_1``     sg13g2_mux2_1   71.04     1,383.48  R0
07       ``spare_07_nand2_1``    sg13g2_nand2_1  53.28     1,379.70  MX
07       ``spare_07_nor2_1``     sg13g2_nor2_1   58.56     1,375.92  R0
07       ``spare_07_tiehigh_0``  sg13g2_tiehi    51.36     1,379.70  MX
07       ``spare_07_tielow_0``   sg13g2_tielo    47.52     1,379.70  MX
07       ``spare_07_tielow_1``   sg13g2_tielo    49.44     1,379.70  MX
07       ``spare_07_xor2_1``     sg13g2_xor2_1   53.28     1,383.48  R0
08       ``spare_08_a21o_1``     sg13g2_a21o_1   185.76    1,375.92  R0
08       ``spare_08_buf_1``      sg13g2_buf_1    191.52    1,375.92  R0
08       ``spare_08_dfrbp_1``    sg13g2_dfrbp_1  185.28    1,383.48  R0
08       ``spare_08_inv_1``      sg13g2_inv_1    189.60    1,375.92  R0
08       ``spare_08_mux2_1``     sg13g2_mux2_1   193.44    1,375.92  R0
08       ``spare_08_nand2_1``    sg13g2_nand2_1  179.04    1,379.70  MX
08       ``spare_08_nor2_1``     sg13g2_nor2_1   183.84    1,375.92  R0
08       ``spare_08_tiehigh_0``  sg13g2_tiehi    181.92    1,375.92  R0
08       ``spare_08_tielow_0``   sg13g2_tielo    173.28    1,383.48  R0
08       ``spare_08_tielow_1``   sg13g2_tielo    177.12    1,379.70  MX
08       ``spare_08_xor2_1``     sg13g2_xor2_1   175.20    1,383.48  R0
09       ``spare_09_a21o_1``     sg13g2_a21o_1   312.00    1,379.70  MX
09       ``spare_09_buf_1``      sg13g2_buf_1    313.92    1,375.92  R0
09       ``spare_09_dfrbp_1``    sg13g2_dfrbp_1  304.80    1,383.48  R0
09       ``spare_09_inv_1``      sg13g2_inv_1    316.80    1,379.70  MX
09       ``spare_09_mux2_1``     sg13g2_mux2_1   321.60    1,379.70  MX
09       ``spare_09_nand2_1``    sg13g2_nand2_1  303.84    1,375.92  R0
09       ``spare_09_nor2_1``     sg13g2_nor2_1   310.08    1,375.92  R0
09       ``spare_09_tiehigh_0``  sg13g2_tiehi    302.88    1,379.70  MX
09       ``spare_09_tielow_0``   sg13g2_tielo    300.00    1,375.92  R0
09       ``spare_09_tielow_1``   sg13g2_tielo    301.92    1,375.92  R0
09       ``spare_09_xor2_1``     sg13g2_xor2_1   299.04    1,383.48  R0
10       ``spare_10_a21o_1``     sg13g2_a21o_1   624.00    1,175.58  MX
10       ``spare_10_buf_1``      sg13g2_buf_1    628.80    1,175.58  MX
10       ``spare_10_dfrbp_1``    sg13g2_dfrbp_1  620.16    1,179.36  R0
10       ``spare_10_inv_1``      sg13g2_inv_1    627.36    1,175.58  MX
10       ``spare_10_mux2_1``     sg13g2_mux2_1   630.72    1,175.58  MX
10       ``spare_10_nand2_1``    sg13g2_nand2_1  620.16    1,175.58  MX
10       ``spare_10_nor2_1``     sg13g2_nor2_1   622.08    1,175.58  MX
10       ``spare_10_tiehigh_0``  sg13g2_tiehi    618.24    1,175.58  MX
10       ``spare_10_tielow_0``   sg13g2_tielo    612.48    1,175.58  MX
10       ``spare_10_tielow_1``   sg13g2_tielo    614.40    1,175.58  MX
10       ``spare_10_xor2_1``     sg13g2_xor2_1   616.32    1,179.36  R0
11       ``spare_11_a21o_1``     sg13g2_a21o_1   837.60    1,175.58  MX
11       ``spare_11_buf_1``      sg13g2_buf_1    842.40    1,175.58  MX
11       ``spare_11_dfrbp_1``    sg13g2_dfrbp_1  826.08    1,179.36  R0
11       ``spare_11_inv_1``      sg13g2_inv_1    840.96    1,175.58  MX
11       ``spare_11_mux2_1``     sg13g2_mux2_1   844.32    1,175.58  MX
11       ``spare_11_nand2_1``    sg13g2_nand2_1  833.76    1,175.58  MX
11       ``spare_11_nor2_1``     sg13g2_nor2_1   835.68    1,175.58  MX
11       ``spare_11_tiehigh_0``  sg13g2_tiehi    831.84    1,175.58  MX
11       ``spare_11_tielow_0``   sg13g2_tielo    828.00    1,175.58  MX
11       ``spare_11_tielow_1``   sg13g2_tielo    829.92    1,175.58  MX
11       ``spare_11_xor2_1``     sg13g2_xor2_1   829.44    1,183.14  MX
12       ``spare_12_a21o_1``     sg13g2_a21o_1   1,053.12  1,175.58  MX
12       ``spare_12_buf_1``      sg13g2_buf_1    1,057.92  1,175.58  MX
12       ``spare_12_dfrbp_1``    sg13g2_dfrbp_1  1,046.88  1,179.36  R0
12       ``spare_12_inv_1``      sg13g2_inv_1    1,056.48  1,175.58  MX
12       ``spare_12_mux2_1``     sg13g2_mux2_1   1,059.84  1,175.58  MX
12       ``spare_12_nand2_1``    sg13g2_nand2_1  1,046.88  1,171.80  R0
12       ``spare_12_nor2_1``     sg13g2_nor2_1   1,044.48  1,175.58  MX
12       ``spare_12_tiehigh_0``  sg13g2_tiehi    1,042.56  1,175.58  MX
12       ``spare_12_tielow_0``   sg13g2_tielo    1,038.72  1,175.58  MX
12       ``spare_12_tielow_1``   sg13g2_tielo    1,040.64  1,175.58  MX
12       ``spare_12_xor2_1``     sg13g2_xor2_1   1,043.04  1,179.36  R0
13       ``spare_13_a21o_1``     sg13g2_a21o_1   1,301.76  1,353.24  R0
13       ``spare_13_buf_1``      sg13g2_buf_1    1,306.56  1,353.24  R0
13       ``spare_13_dfrbp_1``    sg13g2_dfrbp_1  1,304.16  1,357.02  MX
13       ``spare_13_inv_1``      sg13g2_inv_1    1,305.12  1,353.24  R0
13       ``spare_13_mux2_1``     sg13g2_mux2_1   1,319.04  1,345.68  R0
13       ``spare_13_nand2_1``    sg13g2_nand2_1  1,297.92  1,353.24  R0
13       ``spare_13_nor2_1``     sg13g2_nor2_1   1,299.84  1,353.24  R0
13       ``spare_13_tiehigh_0``  sg13g2_tiehi    1,296.00  1,353.24  R0
13       ``spare_13_tielow_0``   sg13g2_tielo    1,288.32  1,353.24  R0
13       ``spare_13_tielow_1``   sg13g2_tielo    1,290.24  1,353.24  R0
13       ``spare_13_xor2_1``     sg13g2_xor2_1   1,292.16  1,353.24  R0
14       ``spare_14_a21o_1``     sg13g2_a21o_1   1,416.96  1,353.24  R0
14       ``spare_14_buf_1``      sg13g2_buf_1    1,421.76  1,353.24  R0
14       ``spare_14_dfrbp_1``    sg13g2_dfrbp_1  1,410.24  1,360.80  R0
14       ``spare_14_inv_1``      sg13g2_inv_1    1,420.32  1,353.24  R0
14       ``spare_14_mux2_1``     sg13g2_mux2_1   1,425.60  1,353.24  R0
14       ``spare_14_nand2_1``    sg13g2_nand2_1  1,413.12  1,353.24  R0
14       ``spare_14_nor2_1``     sg13g2_nor2_1   1,415.04  1,353.24  R0
14       ``spare_14_tiehigh_0``  sg13g2_tiehi    1,411.20  1,353.24  R0
14       ``spare_14_tielow_0``   sg13g2_tielo    1,404.48  1,353.24  R0
14       ``spare_14_tielow_1``   sg13g2_tielo    1,409.28  1,353.24  R0
14       ``spare_14_xor2_1``     sg13g2_xor2_1   1,406.40  1,360.80  R0
15       ``spare_15_a21o_1``     sg13g2_a21o_1   1,529.76  1,345.68  R0
15       ``spare_15_buf_1``      sg13g2_buf_1    1,540.32  1,345.68  R0
15       ``spare_15_dfrbp_1``    sg13g2_dfrbp_1  1,526.40  1,360.80  R0
15       ``spare_15_inv_1``      sg13g2_inv_1    1,538.88  1,345.68  R0
15       ``spare_15_mux2_1``     sg13g2_mux2_1   1,540.80  1,349.46  MX
15       ``spare_15_nand2_1``    sg13g2_nand2_1  1,528.32  1,353.24  R0
15       ``spare_15_nor2_1``     sg13g2_nor2_1   1,530.24  1,353.24  R0
15       ``spare_15_tiehigh_0``  sg13g2_tiehi    1,525.44  1,357.02  MX
15       ``spare_15_tielow_0``   sg13g2_tielo    1,518.24  1,349.46  MX
15       ``spare_15_tielow_1``   sg13g2_tielo    1,520.16  1,349.46  MX
15       ``spare_15_xor2_1``     sg13g2_xor2_1   1,522.56  1,360.80  R0
16       ``spare_16_a21o_1``     sg13g2_a21o_1   1,644.48  1,345.68  R0
16       ``spare_16_buf_1``      sg13g2_buf_1    1,650.72  1,353.24  R0
16       ``spare_16_dfrbp_1``    sg13g2_dfrbp_1  1,644.00  1,357.02  MX
16       ``spare_16_inv_1``      sg13g2_inv_1    1,651.20  1,349.46  MX
16       ``spare_16_mux2_1``     sg13g2_mux2_1   1,652.64  1,349.46  MX
16       ``spare_16_nand2_1``    sg13g2_nand2_1  1,642.56  1,345.68  R0
16       ``spare_16_nor2_1``     sg13g2_nor2_1   1,655.04  1,338.12  R0
16       ``spare_16_tiehigh_0``  sg13g2_tiehi    1,640.64  1,345.68  R0
16       ``spare_16_tielow_0``   sg13g2_tielo    1,632.48  1,349.46  MX
16       ``spare_16_tielow_1``   sg13g2_tielo    1,638.72  1,345.68  R0
16       ``spare_16_xor2_1``     sg13g2_xor2_1   1,640.16  1,360.80  R0
17       ``spare_17_a21o_1``     sg13g2_a21o_1   1,301.76  997.92    R0
17       ``spare_17_buf_1``      sg13g2_buf_1    1,305.12  997.92    R0
17       ``spare_17_dfrbp_1``    sg13g2_dfrbp_1  1,298.40  1,001.70  MX
17       ``spare_17_inv_1``      sg13g2_inv_1    1,307.52  994.14    MX
17       ``spare_17_mux2_1``     sg13g2_mux2_1   1,308.96  994.14    MX
17       ``spare_17_nand2_1``    sg13g2_nand2_1  1,297.92  997.92    R0
17       ``spare_17_nor2_1``     sg13g2_nor2_1   1,299.84  997.92    R0
17       ``spare_17_tiehigh_0``  sg13g2_tiehi    1,296.00  997.92    R0
17       ``spare_17_tielow_0``   sg13g2_tielo    1,288.32  997.92    R0
17       ``spare_17_tielow_1``   sg13g2_tielo    1,290.24  997.92    R0
17       ``spare_17_xor2_1``     sg13g2_xor2_1   1,292.16  997.92    R0
18       ``spare_18_a21o_1``     sg13g2_a21o_1   1,414.56  997.92    R0
18       ``spare_18_buf_1``      sg13g2_buf_1    1,421.76  997.92    R0
18       ``spare_18_dfrbp_1``    sg13g2_dfrbp_1  1,412.16  1,001.70  MX
18       ``spare_18_inv_1``      sg13g2_inv_1    1,423.68  994.14    MX
18       ``spare_18_mux2_1``     sg13g2_mux2_1   1,427.04  994.14    MX
18       ``spare_18_nand2_1``    sg13g2_nand2_1  1,410.72  997.92    R0
18       ``spare_18_nor2_1``     sg13g2_nor2_1   1,412.64  997.92    R0
18       ``spare_18_tiehigh_0``  sg13g2_tiehi    1,408.80  997.92    R0
18       ``spare_18_tielow_0``   sg13g2_tielo    1,401.12  994.14    MX
18       ``spare_18_tielow_1``   sg13g2_tielo    1,405.92  997.92    R0
18       ``spare_18_xor2_1``     sg13g2_xor2_1   1,408.32  1,001.70  MX
19       ``spare_19_a21o_1``     sg13g2_a21o_1   1,530.72  997.92    R0
19       ``spare_19_buf_1``      sg13g2_buf_1    1,534.08  997.92    R0
19       ``spare_19_dfrbp_1``    sg13g2_dfrbp_1  1,527.84  1,001.70  MX
19       ``spare_19_inv_1``      sg13g2_inv_1    1,530.72  1,016.82  MX
19       ``spare_19_mux2_1``     sg13g2_mux2_1   1,537.44  997.92    R0
19       ``spare_19_nand2_1``    sg13g2_nand2_1  1,526.88  997.92    R0
19       ``spare_19_nor2_1``     sg13g2_nor2_1   1,528.80  997.92    R0
19       ``spare_19_tiehigh_0``  sg13g2_tiehi    1,524.96  997.92    R0
19       ``spare_19_tielow_0``   sg13g2_tielo    1,518.24  997.92    R0
19       ``spare_19_tielow_1``   sg13g2_tielo    1,520.16  997.92    R0
19       ``spare_19_xor2_1``     sg13g2_xor2_1   1,522.56  1,001.70  MX
20       ``spare_20_a21o_1``     sg13g2_a21o_1   1,644.96  994.14    MX
20       ``spare_20_buf_1``      sg13g2_buf_1    1,651.20  994.14    MX
20       ``spare_20_dfrbp_1``    sg13g2_dfrbp_1  1,643.04  1,009.26  MX
20       ``spare_20_inv_1``      sg13g2_inv_1    1,648.32  994.14    MX
20       ``spare_20_mux2_1``     sg13g2_mux2_1   1,653.12  997.92    R0
20       ``spare_20_nand2_1``    sg13g2_nand2_1  1,641.12  994.14    MX
20       ``spare_20_nor2_1``     sg13g2_nor2_1   1,643.04  994.14    MX
20       ``spare_20_tiehigh_0``  sg13g2_tiehi    1,642.56  997.92    R0
20       ``spare_20_tielow_0``   sg13g2_tielo    1,637.28  994.14    MX
20       ``spare_20_tielow_1``   sg13g2_tielo    1,639.20  994.14    MX
20       ``spare_20_xor2_1``     sg13g2_xor2_1   1,639.20  1,009.26  MX
21       ``spare_21_a21o_1``     sg13g2_a21o_1   1,871.52  1,175.58  MX
21       ``spare_21_buf_1``      sg13g2_buf_1    1,876.32  1,175.58  MX
21       ``spare_21_dfrbp_1``    sg13g2_dfrbp_1  1,869.60  1,179.36  R0
21       ``spare_21_inv_1``      sg13g2_inv_1    1,874.88  1,175.58  MX
21       ``spare_21_mux2_1``     sg13g2_mux2_1   1,878.24  1,175.58  MX
21       ``spare_21_nand2_1``    sg13g2_nand2_1  1,867.68  1,175.58  MX
21       ``spare_21_nor2_1``     sg13g2_nor2_1   1,869.60  1,175.58  MX
21       ``spare_21_tiehigh_0``  sg13g2_tiehi    1,865.76  1,175.58  MX
21       ``spare_21_tielow_0``   sg13g2_tielo    1,861.92  1,175.58  MX
21       ``spare_21_tielow_1``   sg13g2_tielo    1,863.84  1,175.58  MX
21       ``spare_21_xor2_1``     sg13g2_xor2_1   1,861.92  1,179.36  R0
22       ``spare_22_a21o_1``     sg13g2_a21o_1   2,031.84  1,171.80  R0
22       ``spare_22_buf_1``      sg13g2_buf_1    2,036.64  1,171.80  R0
22       ``spare_22_dfrbp_1``    sg13g2_dfrbp_1  2,033.28  1,179.36  R0
22       ``spare_22_inv_1``      sg13g2_inv_1    2,035.20  1,171.80  R0
22       ``spare_22_mux2_1``     sg13g2_mux2_1   2,038.56  1,171.80  R0
22       ``spare_22_nand2_1``    sg13g2_nand2_1  2,028.96  1,175.58  MX
22       ``spare_22_nor2_1``     sg13g2_nor2_1   2,030.88  1,175.58  MX
22       ``spare_22_tiehigh_0``  sg13g2_tiehi    2,027.04  1,175.58  MX
22       ``spare_22_tielow_0``   sg13g2_tielo    2,019.36  1,175.58  MX
22       ``spare_22_tielow_1``   sg13g2_tielo    2,021.28  1,175.58  MX
22       ``spare_22_xor2_1``     sg13g2_xor2_1   2,023.20  1,175.58  MX
23       ``spare_23_a21o_1``     sg13g2_a21o_1   2,191.68  1,175.58  MX
23       ``spare_23_buf_1``      sg13g2_buf_1    2,196.48  1,175.58  MX
23       ``spare_23_dfrbp_1``    sg13g2_dfrbp_1  2,186.40  1,179.36  R0
23       ``spare_23_inv_1``      sg13g2_inv_1    2,195.04  1,175.58  MX
23       ``spare_23_mux2_1``     sg13g2_mux2_1   2,198.40  1,175.58  MX
23       ``spare_23_nand2_1``    sg13g2_nand2_1  2,187.84  1,175.58  MX
23       ``spare_23_nor2_1``     sg13g2_nor2_1   2,189.76  1,175.58  MX
23       ``spare_23_tiehigh_0``  sg13g2_tiehi    2,185.92  1,175.58  MX
23       ``spare_23_tielow_0``   sg13g2_tielo    2,182.08  1,175.58  MX
23       ``spare_23_tielow_1``   sg13g2_tielo    2,184.00  1,175.58  MX
23       ``spare_23_xor2_1``     sg13g2_xor2_1   2,182.56  1,179.36  R0
24       ``spare_24_a21o_1``     sg13g2_a21o_1   2,352.00  1,175.58  MX
24       ``spare_24_buf_1``      sg13g2_buf_1    2,356.80  1,175.58  MX
24       ``spare_24_dfrbp_1``    sg13g2_dfrbp_1  2,348.16  1,179.36  R0
24       ``spare_24_inv_1``      sg13g2_inv_1    2,355.36  1,175.58  MX
24       ``spare_24_mux2_1``     sg13g2_mux2_1   2,358.72  1,175.58  MX
24       ``spare_24_nand2_1``    sg13g2_nand2_1  2,348.16  1,175.58  MX
24       ``spare_24_nor2_1``     sg13g2_nor2_1   2,350.08  1,175.58  MX
24       ``spare_24_tiehigh_0``  sg13g2_tiehi    2,346.24  1,175.58  MX
24       ``spare_24_tielow_0``   sg13g2_tielo    2,339.52  1,175.58  MX
24       ``spare_24_tielow_1``   sg13g2_tielo    2,344.32  1,175.58  MX
24       ``spare_24_xor2_1``     sg13g2_xor2_1   2,344.32  1,179.36  R0
25       ``spare_25_a21o_1``     sg13g2_a21o_1   2,669.76  967.68    R0
25       ``spare_25_buf_1``      sg13g2_buf_1    2,674.56  967.68    R0
25       ``spare_25_dfrbp_1``    sg13g2_dfrbp_1  2,665.44  971.46    MX
25       ``spare_25_inv_1``      sg13g2_inv_1    2,673.12  967.68    R0
25       ``spare_25_mux2_1``     sg13g2_mux2_1   2,679.36  971.46    MX
25       ``spare_25_nand2_1``    sg13g2_nand2_1  2,665.92  967.68    R0
25       ``spare_25_nor2_1``     sg13g2_nor2_1   2,667.84  967.68    R0
25       ``spare_25_tiehigh_0``  sg13g2_tiehi    2,664.00  967.68    R0
25       ``spare_25_tielow_0``   sg13g2_tielo    2,657.76  967.68    R0
25       ``spare_25_tielow_1``   sg13g2_tielo    2,659.68  967.68    R0
25       ``spare_25_xor2_1``     sg13g2_xor2_1   2,658.72  971.46    MX
26       ``spare_26_a21o_1``     sg13g2_a21o_1   2,858.88  963.90    MX
26       ``spare_26_buf_1``      sg13g2_buf_1    2,863.68  963.90    MX
26       ``spare_26_dfrbp_1``    sg13g2_dfrbp_1  2,857.44  971.46    MX
26       ``spare_26_inv_1``      sg13g2_inv_1    2,862.24  963.90    MX
26       ``spare_26_mux2_1``     sg13g2_mux2_1   2,865.60  963.90    MX
26       ``spare_26_nand2_1``    sg13g2_nand2_1  2,855.04  963.90    MX
26       ``spare_26_nor2_1``     sg13g2_nor2_1   2,856.96  963.90    MX
26       ``spare_26_tiehigh_0``  sg13g2_tiehi    2,853.12  963.90    MX
26       ``spare_26_tielow_0``   sg13g2_tielo    2,847.36  967.68    R0
26       ``spare_26_tielow_1``   sg13g2_tielo    2,849.76  967.68    R0
26       ``spare_26_xor2_1``     sg13g2_xor2_1   2,856.48  975.24    R0
27       ``spare_27_a21o_1``     sg13g2_a21o_1   2,638.56  1,099.98  MX
27       ``spare_27_buf_1``      sg13g2_buf_1    2,649.60  1,103.76  R0
27       ``spare_27_dfrbp_1``    sg13g2_dfrbp_1  2,632.80  1,107.54  MX
27       ``spare_27_inv_1``      sg13g2_inv_1    2,642.40  1,099.98  MX
27       ``spare_27_mux2_1``     sg13g2_mux2_1   2,651.52  1,103.76  R0
27       ``spare_27_nand2_1``    sg13g2_nand2_1  2,630.88  1,103.76  R0
27       ``spare_27_nor2_1``     sg13g2_nor2_1   2,635.20  1,099.98  MX
27       ``spare_27_tiehigh_0``  sg13g2_tiehi    2,628.96  1,103.76  R0
27       ``spare_27_tielow_0``   sg13g2_tielo    2,625.12  1,103.76  R0
27       ``spare_27_tielow_1``   sg13g2_tielo    2,627.04  1,103.76  R0
27       ``spare_27_xor2_1``     sg13g2_xor2_1   2,628.96  1,107.54  MX
28       ``spare_28_a21o_1``     sg13g2_a21o_1   2,766.72  1,103.76  R0
28       ``spare_28_buf_1``      sg13g2_buf_1    2,767.68  1,096.20  R0
28       ``spare_28_dfrbp_1``    sg13g2_dfrbp_1  2,759.04  1,107.54  MX
28       ``spare_28_inv_1``      sg13g2_inv_1    2,771.04  1,099.98  MX
28       ``spare_28_mux2_1``     sg13g2_mux2_1   2,773.44  1,103.76  R0
28       ``spare_28_nand2_1``    sg13g2_nand2_1  2,759.04  1,099.98  MX
28       ``spare_28_nor2_1``     sg13g2_nor2_1   2,760.96  1,103.76  R0
28       ``spare_28_tiehigh_0``  sg13g2_tiehi    2,759.04  1,103.76  R0
28       ``spare_28_tielow_0``   sg13g2_tielo    2,749.92  1,099.98  MX
28       ``spare_28_tielow_1``   sg13g2_tielo    2,756.64  1,099.98  MX
28       ``spare_28_xor2_1``     sg13g2_xor2_1   2,752.80  1,107.54  MX
29       ``spare_29_a21o_1``     sg13g2_a21o_1   2,889.12  1,099.98  MX
29       ``spare_29_buf_1``      sg13g2_buf_1    2,894.88  1,099.98  MX
29       ``spare_29_dfrbp_1``    sg13g2_dfrbp_1  2,881.44  1,107.54  MX
29       ``spare_29_inv_1``      sg13g2_inv_1    2,893.92  1,103.76  R0
29       ``spare_29_mux2_1``     sg13g2_mux2_1   2,898.24  1,103.76  R0
29       ``spare_29_nand2_1``    sg13g2_nand2_1  2,884.80  1,099.98  MX
29       ``spare_29_nor2_1``     sg13g2_nor2_1   2,887.20  1,099.98  MX
29       ``spare_29_tiehigh_0``  sg13g2_tiehi    2,882.88  1,099.98  MX
29       ``spare_29_tielow_0``   sg13g2_tielo    2,878.08  1,099.98  MX
29       ``spare_29_tielow_1``   sg13g2_tielo    2,880.48  1,099.98  MX
29       ``spare_29_xor2_1``     sg13g2_xor2_1   2,877.60  1,107.54  MX
30       ``spare_30_a21o_1``     sg13g2_a21o_1   2,670.24  1,243.62  MX
30       ``spare_30_buf_1``      sg13g2_buf_1    2,676.00  1,243.62  MX
30       ``spare_30_dfrbp_1``    sg13g2_dfrbp_1  2,668.32  1,247.40  R0
30       ``spare_30_inv_1``      sg13g2_inv_1    2,674.08  1,243.62  MX
30       ``spare_30_mux2_1``     sg13g2_mux2_1   2,677.92  1,243.62  MX
30       ``spare_30_nand2_1``    sg13g2_nand2_1  2,665.44  1,243.62  MX
30       ``spare_30_nor2_1``     sg13g2_nor2_1   2,667.84  1,243.62  MX
30       ``spare_30_tiehigh_0``  sg13g2_tiehi    2,663.52  1,243.62  MX
30       ``spare_30_tielow_0``   sg13g2_tielo    2,659.20  1,243.62  MX
30       ``spare_30_tielow_1``   sg13g2_tielo    2,661.12  1,243.62  MX
30       ``spare_30_xor2_1``     sg13g2_xor2_1   2,661.12  1,247.40  R0
31       ``spare_31_a21o_1``     sg13g2_a21o_1   2,857.92  1,243.62  MX
31       ``spare_31_buf_1``      sg13g2_buf_1    2,865.60  1,243.62  MX
31       ``spare_31_dfrbp_1``    sg13g2_dfrbp_1  2,856.96  1,247.40  R0
31       ``spare_31_inv_1``      sg13g2_inv_1    2,864.16  1,243.62  MX
31       ``spare_31_mux2_1``     sg13g2_mux2_1   2,867.52  1,243.62  MX
31       ``spare_31_nand2_1``    sg13g2_nand2_1  2,854.08  1,243.62  MX
31       ``spare_31_nor2_1``     sg13g2_nor2_1   2,856.00  1,243.62  MX
31       ``spare_31_tiehigh_0``  sg13g2_tiehi    2,852.16  1,239.84  R0
31       ``spare_31_tielow_0``   sg13g2_tielo    2,846.88  1,239.84  R0
31       ``spare_31_tielow_1``   sg13g2_tielo    2,848.80  1,239.84  R0
31       ``spare_31_xor2_1``     sg13g2_xor2_1   2,849.28  1,247.40  R0
32       ``spare_32_a21o_1``     sg13g2_a21o_1   2,640.48  1,379.70  MX
32       ``spare_32_buf_1``      sg13g2_buf_1    2,643.84  1,379.70  MX
32       ``spare_32_dfrbp_1``    sg13g2_dfrbp_1  2,642.40  1,383.48  R0
32       ``spare_32_inv_1``      sg13g2_inv_1    2,639.04  1,375.92  R0
32       ``spare_32_mux2_1``     sg13g2_mux2_1   2,648.16  1,375.92  R0
32       ``spare_32_nand2_1``    sg13g2_nand2_1  2,632.80  1,379.70  MX
32       ``spare_32_nor2_1``     sg13g2_nor2_1   2,634.72  1,379.70  MX
32       ``spare_32_tiehigh_0``  sg13g2_tiehi    2,630.88  1,379.70  MX
32       ``spare_32_tielow_0``   sg13g2_tielo    2,627.04  1,379.70  MX
32       ``spare_32_tielow_1``   sg13g2_tielo    2,628.96  1,379.70  MX
32       ``spare_32_xor2_1``     sg13g2_xor2_1   2,629.92  1,387.26  MX
33       ``spare_33_a21o_1``     sg13g2_a21o_1   2,762.88  1,375.92  R0
33       ``spare_33_buf_1``      sg13g2_buf_1    2,769.60  1,375.92  R0
33       ``spare_33_dfrbp_1``    sg13g2_dfrbp_1  2,765.28  1,383.48  R0
33       ``spare_33_inv_1``      sg13g2_inv_1    2,768.16  1,375.92  R0
33       ``spare_33_mux2_1``     sg13g2_mux2_1   2,771.52  1,375.92  R0
33       ``spare_33_nand2_1``    sg13g2_nand2_1  2,759.04  1,379.70  MX
33       ``spare_33_nor2_1``     sg13g2_nor2_1   2,760.96  1,375.92  R0
33       ``spare_33_tiehigh_0``  sg13g2_tiehi    2,759.04  1,375.92  R0
33       ``spare_33_tielow_0``   sg13g2_tielo    2,754.72  1,379.70  MX
33       ``spare_33_tielow_1``   sg13g2_tielo    2,754.72  1,375.92  R0
33       ``spare_33_xor2_1``     sg13g2_xor2_1   2,751.36  1,383.48  R0
34       ``spare_34_a21o_1``     sg13g2_a21o_1   2,889.12  1,379.70  MX
34       ``spare_34_buf_1``      sg13g2_buf_1    2,893.44  1,375.92  R0
34       ``spare_34_dfrbp_1``    sg13g2_dfrbp_1  2,884.80  1,383.48  R0
34       ``spare_34_inv_1``      sg13g2_inv_1    2,892.00  1,375.92  R0
34       ``spare_34_mux2_1``     sg13g2_mux2_1   2,895.36  1,375.92  R0
34       ``spare_34_nand2_1``    sg13g2_nand2_1  2,888.16  1,375.92  R0
34       ``spare_34_nor2_1``     sg13g2_nor2_1   2,890.08  1,375.92  R0
34       ``spare_34_tiehigh_0``  sg13g2_tiehi    2,881.44  1,375.92  R0
34       ``spare_34_tielow_0``   sg13g2_tielo    2,878.56  1,379.70  MX
34       ``spare_34_tielow_1``   sg13g2_tielo    2,879.52  1,375.92  R0
34       ``spare_34_xor2_1``     sg13g2_xor2_1   2,876.64  1,387.26  MX
=======  ======================  ==============  ========  ========  ===========

.. Generated by scripts/spare_list.py, end
