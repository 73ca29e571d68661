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

Unless a table names another source, the figures of these notes come from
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
unrelated Doppler bins, one a lane) is given in the following table. It is
computed at the typical corner (typ_1p20V_25C) from the switching activity of
that run over 403.3 us, with the extracted wires. The current is the power
over 1.20 V and is the same in VDD and VSS, since both levels have one
supply.

=====================================  ==========  =========
Part                                   Power (mW)  Current
                                                   (mA)
=====================================  ==========  =========
One lane                               23.78       19.8
Block without its lanes                22.66       18.9
Block with its four lanes              117.78      98.1
=====================================  ==========  =========

The lane's figure and the block's with its lanes are the sign-off's. The
block without its lanes is the difference, 117.78 - 4 x 23.78 mW. Of the
lane's 23.78 mW, 8.06 mW are taken by its five SRAMs, 2.51 mW by its clock
network and 0.007 mW by leakage. The IR analysis of the block saw 0.118 W on
each of VDD and VSS.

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
Block  Mean arrival at port registers    2.544            1.618          1.087
Block  Spread at port registers          0.277            0.159          0.087
Block  Range over its own registers      2.259 to 2.788   not reported   0.900 to 1.073
Block  Mean at the lanes' registers      2.040 to 2.060   not reported   0.817 to 0.823
Lane   Mean arrival at port registers    1.419            0.900          0.604
Lane   Spread at port registers          0.025            0.025          0.030
Lane   Range over all registers          1.308 to 1.502   not reported   0.537 to 0.572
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
figures.

The block's port budgets count from the mean arrival at its port
registers, 2.544 ns after its ``clk`` pin at the slow corner. They are given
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

Scan is full, and all flops are scan flops (2,385 in each lane and 5,166 in
the block's own logic). The SRAMs are not on the chains, and their BIST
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
Block  0.342        0.331       1.873        0.190       2.534        0.102
Lane   0.489        0.286       1.283        0.175       1.588        0.099
=====  ===========  ==========  ===========  ==========  ===========  ==========

The lane's worst setup path at the slow corner runs from
``u_fft_engine.item_result[12]`` to the write data of ``u_wm3``, and the
block's from the read data of ``u_bank0`` into the crossbar's
``bank_data[51]`` register. Under test (``capture`` and ``shift`` at 40 ns)
the least setup slack is 23.05 ns in the lane and 22.84 ns in the block, and
the least hold slack the same as in functional mode.

The flat timing of both routed netlists (``make flat-timing``) reported no
failure in any mode at the slow and fast corners. In functional mode it gave
the worst slack in each region that Search Lane Port Budget, section 5
records, with 0.522 ns of setup and 0.219 ns of hold as the least across a
lane boundary.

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
netlist, the kit's Liberty and the slow SPEF, with the lane's Liberty for the
block, the clock propagated and the project's SDC of the mode read. The same
pin was found in all three modes. The pins are given in the following table.

=====  ==========================================================
Level  Reference pin
=====  ==========================================================
Block  ``u_result_writer.lane_second[50]$_DFFE_PP0P_/CLK``
Lane   ``u_peak_tracker.list_power[3]$_DFF_PP0_/CLK``
=====  ==========================================================

The arrival of each pin and the mean over all registers of its level are
given in the following table (ns), each the midpoint of the early and late
arrival of the clock's rising edge. The means are taken on the hand-off SPEF
over every register, and differ from the sign-off's figures of section 5.1.

=====  ===============  ======  ======  ===========
Level  Corner           Mean    Pin     Offset (ps)
=====  ===============  ======  ======  ===========
Block  slow_1p08V_125C  2.4345  2.4333  -1.2
Block  typ_1p20V_25C    1.5006  1.4977  -2.8
Block  fast_1p32V_m40C  0.9657  0.9647  -1.0
Lane   slow_1p08V_125C  1.3876  1.3996  +12.0
Lane   typ_1p20V_25C    0.8581  0.8470  -11.1
Lane   fast_1p32V_m40C  0.5570  0.5377  -19.3
=====  ===============  ======  ======  ===========

The pin is the one that the project's constraints choose in a session at the
slow corner, where setup is signed off and where the hand-off SDCs are read
back (section 12.2), so that their port slacks there equal those of the
project's constraints. The sign-off chooses its pin in each corner's session
anew, and at the typical and fast corners the hand-off pin arrives up to 19 ps
from the mean. A read-back at the fast corner on layouts of an earlier build,
which ``make handoff`` does not run, found every port's hold slack within
3.1 ps of the project's constraints and its setup slack within 23.3 ps. A pin
chosen at the slow and fast corners together moved the lane's port slacks at
the slow corner by 21 ps there, because a port slack follows the pin's late
or early arrival and not their midpoint.

The figures come from ``make handoff`` on the layouts of release 1.1. Each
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
