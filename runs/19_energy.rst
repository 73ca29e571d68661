=======================================
Run 19: where release 1.1's energy goes
=======================================

This record splits the sign-off power of release 1.1 (commit fdc69ac, the
layouts of run 17) by unit, by class and by phase of the ``workload`` run,
and builds from it the energy of one re-acquisition at the live rate. It is
the table from which every change of release 1.2 is chosen.

1 Runs
======

The whole run's figures are those of the release runs of run 18. Each phase
window is a sign-off power run of its own (``--only power``), on the clean
checkout of commit fdc69ac of run 18 with its build, with configurations
equal to those in ``signoff/energy`` but for their names. ``make
energy-windows`` runs the same configurations on a later checkout. The window bounds are the phase boundaries
that the phase probe printed for the ``workload`` run (``make phase-log``),
as the following table gives them.

=========  ====================  ================  ==================================
Window     Bounds (ns)           Cycles            Content
=========  ====================  ================  ==================================
capture    66.402 to 32,103.414  0 to 4,102        1,024 beats of the snapshot
transform  to 209,138.958        4,102 to 26,764   snapshot FFT, lanes idle
ready      to 216,802.530        26,764 to 27,745  wait for the START retry, all idle
search     to 401,806.314        27,745 to 51,427  four hypotheses, one a lane
tail       to 403,323.795        51,427 to 51,621  last results, all idle
=========  ====================  ================  ==================================

Unit and class come from ``scripts/energy_table.py`` (``make energy-tables``)
on the instance tables of the same runs. Registers and SRAMs belong to the
unit that their name gives. Logic cells lose their hierarchy in synthesis,
so each is given the unit that most of its loads belong to, traced back
from the registers through the final DEF. Clock buffers and clock gates
form the clock network. Switching power is that of charging the nets, wires
and pins together, and the table does not split the two.

2 Energy by unit and class
==========================

The lane's power by unit and class is given in the following table, for the
whole run and for two windows (mW). Rows under 0.05 mW in the whole run are
left out. The row names are those that the RTL changes of release 1.2 cite.

===  ===========================  ==============  ============  ======  =========  ======
Row  Unit and class               Whole internal  Whole switch  Whole   Transform  Search
===  ===========================  ==============  ============  ======  =========  ======
L1   FFT working-memory SRAMs     8.031           0.018         8.050   0.001      36.974
L2   FFT registers                4.846           0.733         5.580   0.929      10.465
L2   FFT logic (butterflies)      1.286           3.088         4.376   0.031      9.507
L3   clock network                0.906           1.571         2.478   1.561      3.560
L4   product port registers       0.874           0.002         0.876   0.950      0.874
L5   boundary registers           0.635           0.004         0.639   0.653      0.655
L5   lane control registers       0.442           0.000         0.442   0.450      0.449
L6   power unit logic (squarers)  0.269           0.576         0.845   0.004      1.833
L6   power unit registers         0.190           0.013         0.203   0.115      0.318
L4   code loader registers        0.196           0.001         0.197   0.203      0.217
\    lane total                   17.738          6.039         23.784  4.911      65.053
===  ===========================  ==============  ============  ======  =========  ======

The lane idles for 54 % of the run, in every window but the search, and
then draws 4.91 mW, all of it clock: the tree (1.56 mW) and the clock pins
of the registers that no gate closes. The FFT's own gate already closes its
datapath, but its control and item pipeline (0.93 mW), the product port
(0.95 mW), the code loader and the power unit's control run on. Each
free-running register costs 5.4 uW. The boundary registers and the lane's
control (1.10 mW together) must stay on the free-running clock (Picabo-ACQ
Design Review, R1).

The top's power without its lanes by unit and class is given in the
following table (mW). Rows under 0.05 mW in the whole run are left out.

===  ========================  ==============  ============  ======  =======  =========  ======
Row  Unit and class            Whole internal  Whole switch  Whole   Capture  Transform  Search
===  ========================  ==============  ============  ======  =======  =========  ======
T5   clock network             1.967           2.679         4.646   4.646    4.636      4.657
T1   read crossbar registers   2.754           0.103         2.858   2.962    2.954      2.911
T3   snapshot FFT registers    2.091           0.223         2.315   1.953    3.075      1.939
T2   bank arbiter registers    2.100           0.003         2.103   2.152    2.164      2.098
T4   result writer registers   1.670           0.000         1.670   1.674    1.676      1.678
T3   snapshot FFT logic        0.515           1.132         1.648   0.001    3.725      0.031
T6   bank SRAMs (four)         3.958           0.019         3.979   5.156    10.453     0.383
T6   bank logic (four)         0.165           0.739         0.904   1.286    1.614      0.123
T8   code generator registers  0.543           0.009         0.553   0.547    0.539      0.660
T7   command parser registers  0.547           0.000         0.547   0.545    0.556      0.556
T7   capture writer registers  0.391           0.003         0.395   0.443    0.402      0.396
T1   read crossbar logic       0.056           0.364         0.421   0.000    0.555      0.387
T8   sequencer registers       0.331           0.000         0.332   0.352    0.361      0.335
\    top total                 17.176          5.459         22.644  22.529   32.862     16.544
===  ========================  ==============  ============  ======  =======  =========  ======

The top's 1,766 free-running registers (read crossbar, bank arbiter,
snapshot FFT, result writer, command parser, capture writer) take 9.9 mW
in every phase, and its clock network 4.6 mW, whatever the top is doing.
The code generator and the sequencer, behind their own gates, take
0.3 uW a register. In the ``ready`` window the top draws 15.25 mW with
almost no data switching at all.

3 Energy by phase
=================

The energy of each window is given in the following table, from
``scripts/energy_model.py`` (nJ). The top's runs count each lane at its
whole-run power, so the top's column is its figure less four lanes, and the
block adds four times lane 0's own window.

=========  ===========  ======  =======  ========  ========
Window     Length (ns)  Cycles  Top      Lane      Block
=========  ===========  ======  =======  ========  ========
capture    32,037.012   4,101   721.7    157.3     1,350.8
transform  177,035.544  22,661  5,817.7  869.4     9,295.2
ready      7,663.572    981     116.9    37.6      267.4
search     185,003.784  23,680  3,060.8  12,035.0  51,200.9
tail       1,517.481    194     23.1     7.5       53.0
windows    403,257.393  51,617  9,740.2  13,106.8  62,167.3
whole run  403,323.795  51,625  9,133.0  9,592.5   47,503.0
=========  ===========  ======  =======  ========  ========

The windows add up to more than the whole run. Every class but the SRAMs
adds up within 0.1 %, and the lane's SRAMs take 6,840 nJ over the search
window against 3,251 nJ over the whole run. The SRAMs' Liberty charges an
access under conditions of several pins at once, and the power analysis
takes each pin's share of time on its own, so an SRAM's figure falls with
the square of its duty when the window grows. The whole run's figure is the
sign-off's and the aim is stated in it. The live-rate figures below use the
windows, where the SRAMs are busier and their figure nearer to the accesses.

4 Live rate
===========

In use the block captures 2 ms at 2.048 Msps, 1,024 beats of four samples,
one beat every 250 cycles (256,000 cycles), then transforms the snapshot
and searches four hypotheses. It waits through almost all of the capture,
so the waiting power P_wait decides the capture's energy. No run of the
locked testbench waits for more than 1,120 cycles, so P_wait comes from an
own bench that enters CAPTURE and waits 8,000 cycles on the final netlists
(``make wait-power``, window of 7,680 cycles from 2,000 to 62,000 ns), read
with the sign-off's settings. The same read on two windows of the workload
run (``make wait-power-check``) gave 4.943 mW against the sign-off's
4.911 mW for the idle lane and 14.878 mW against 15.251 mW for the top in
``ready``, so the top's P_wait reads about 2.5 % low. The capture's
energy is P_wait x 2 ms plus 1,024 times the energy of a beat, which is the
capture window's energy less P_wait over the window's length.

The re-acquisition at the live rate is given in the following table.

==============================  ===========
Term                            Release 1.1
==============================  ===========
P_wait, lane (mW)               4.943
P_wait, top without lanes (mW)  15.269
P_wait, block (mW)              35.041
E_beat (nJ)                     0.223
Capture, P_wait x 2 ms (nJ)     70,082
Capture, 1,024 beats (nJ)       228
Transform (nJ)                  9,295
Search of four hypotheses (nJ)  51,201
Re-acquisition (nJ)             130,806
==============================  ===========

The wait in ``ready`` and the tail are left out, because the host decides
when to send START. Waiting takes 54 % of a live re-acquisition's energy,
and of the block's 35.0 mW while waiting, 27.3 mW is the clock pins of
free-running registers and the clock network.

5 Ranking
=========

The changes open to release 1.2 are ranked in the following table by what
they can save at most, on the workload's whole-run energy and at the live
rate, with release 1.1's power where the change acts.

====  ====================================================  ===========  ============
Row   Change                                                Workload nJ  Live nJ
====  ====================================================  ===========  ============
T1-7  gate the top's free-running units while each is idle  about 2,500  about 21,000
L4    gate the lane below its boundary while it idles       about 1,900  about 17,600
L3    clock trees of both levels, gated subtrees included   about 1,400  about 11,000
L6    hold the squarers outside the last inverse stage      about 1,100  about 1,100
L2    hold the FFT datapath in its bubbles                  under 800    under 800
L1    drop working-memory accesses nobody reads             0            0
====  ====================================================  ===========  ============

The first two rows stop registers whose clock pins take most of the waiting
power, in the windows where their units are idle, and the live figures are
what they save if every such register stops while the block waits. The
clock trees lose the gated subtrees' toggling with them, and the rest
depends on how the trees are built, so that row takes half of the trees'
idle power. The squarers work only in the last inverse stage of each
block, one pass in eleven. The datapath rows act only in the search, on its
bubbles, and the FFT issues an item in every cycle of its forward and
inverse passes, so bubbles fall only in the fused pass and the drains, some
5 % of the search. Every access of the lane's working memory
is read, as the lane's RTL shows: each item reads and writes its four
points in four banks, and the final stage's writes are already off, so row
L1 has nothing to remove.
