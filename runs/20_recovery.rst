=====================================================
Run 20: energy recovery, spare cells and clock window
=====================================================

This record follows release 1.2 from the table of the run 19 record to the
layouts that were signed off. Each change was chosen from a row of that
table, measured on its own on the layouts of its time, and then all were
built together. Sign-off figures are from runs of the sign-off command
(``--only power`` or ``--only slack`` for single changes, whole runs for
the layouts of this record).

1 Single changes
================

The lane's gates were tried in four variants on the release 1.1 flow, and
the top's on the same flow with release 1.1's lane, as the following table
gives (typical corner, whole ``workload`` run). Overflow is the global
router's, at the first route and after repair.

========================================================  ==========  ===========  ========
Change                                                    Power (mW)  Energy (nJ)  Overflow
========================================================  ==========  ===========  ========
Lane, release 1.1                                         23.784      9,592.5      0 / 0
Lane A, phase gates (rows L4, L3)                         21.831      8,805.0      0 / 0
Lane B1, A and squarer isolation (L6)                     20.814      8,394.6      2 / 0
Lane B2, A and held SRAM output and delay registers (L2)  21.368      8,618.1      0 / 0
Lane B3, B1 and B2                                        20.466      8,254.2      0 / 1
Lane, flow changes of section 2 alone                     23.575      9,508.4      0 / 0
Top without lanes, release 1.1                            22.644      9,133.0      0 / 0
Top without lanes, phase gates (rows T1 to T8)            13.706      5,528.1      0 / 0
========================================================  ==========  ===========  ========

B1 and B3 save more but overflow at the FFT's datapath and the power band,
so B2 was kept. A first lane version with a gate on every datapath stage
grew 663 cells and overflowed by 16 tracks after repair. The top's gates
cost 340 cells. Versions with more gates in the hub overflowed by 1 to 4
tracks at the corridor mouth under ``u_bank0``, so the crossbar's four
return paths share one gate and the arbiter's FIFOs another. Every variant
passed the twelve bench runs with release 1.1's FIGURE lines, and the
lane's variants gave every port transfer of all twelve runs in the same
cycle as release 1.1.

No working-memory or bank access was removed (rows L1 and T6). Each FFT
item reads and writes its four points in four banks and all are used, the
final stage's writes are already off, and every capture write stores a new
sample.

2 Flow against sign-off
=======================

On the release 1.1 lane, the router's timer given the sign-off's own
parasitics and Liberty reproduced the sign-off within 3 ps at every
register, so the disagreement came from what the flow fed it. Three causes
were found and fixed at their source.

* The flow timed cells on the kit's Liberty (revision 0.1.4) and the
  sign-off on the flow platform's copy (0.1.3). On the sign-off's own
  parasitics the kit's copy read the lane's setup 0.213 ns worse.
* The platform's RC script wrote its via resistances, a tenth of the LEF's
  on Via1 to Via4, into the database, where extraction took them (total
  resistance 1.12 against 5.52 MOhm).
* The router's current extraction read 3.5 % more capacitance than the
  sign-off's on the same wires, mostly on short nets. An earlier engine
  version matches within 1 % per layer, and the rest (2 % on the lane,
  0.4 % on the top) is divided out.

The figures before and after are given in the following table, as slow
setup, slow hold, fast setup and fast hold (ns), the flow's own timing of
its final layout in a session per corner against the sign-off's.

=====  ======  =============================  =============================
Level  State   Flow                           Sign-off
=====  ======  =============================  =============================
lane   before  0.126 / 0.219 / 1.609 / 0.076  0.489 / 0.286 / 1.588 / 0.099
lane   after   0.089 / 0.236 / 1.502 / 0.076  0.108 / 0.244 / 1.536 / 0.074
top    before  0.330 / 0.292 / 2.455 / 0.069  0.342 / 0.331 / 2.534 / 0.102
top    after   0.052 / 0.319 / 2.350 / 0.114  0.061 / 0.321 / 2.382 / 0.113
=====  ======  =============================  =============================

Setup at the fast corner stays 0.032 to 0.034 ns pessimistic. The worst
fast path ends at a ``scan_out`` port, where the router's timer takes the
reference pin's early arrival for setup and the sign-off's its late one.
The repair then aimed at 0.03 ns of setup before and after routing and gave
the rest back for power (lane cells 30,358 to 30,175, hold cells 200 to 92,
lane power 23.784 to 23.575 mW). On the gated top that margin left
``res_tdata`` 0.05 ns short in the flat timing and the chip's scan inputs to
the lanes 0.17 ns short after the ECO, so the top repairs to 0.1 ns again at
every stage, and the lane keeps 0.03 ns.

3 The top's clock tree in run 17
================================

The top's tree grew in run 17 (register mean 1.882 to 2.269 ns at the tree
stage) because the placement changed, not the constraints at the tree
stage. Built on the placement without the checks, the checks' constraints
gave 1.873 ns, and release constraints on the placement with the checks gave
2.196 ns. Timing ``rst_n`` from the clock edge and the budget views' setup
checks at the lanes' ``scan_en`` and ``rst_n`` pins made ``rst_n`` the worst
asynchronous path during timed placement (0.834 ns of slack against 1.329),
and 1,724 of 5,166 registers moved more than 20 um. Over that placement the
tree builder formed fewer, fuller leaf clusters (172 leaves of fanout 8
against 40) and added a level, and sized the upper levels by their smaller
load (``buf_8`` against ``buf_16``), which together added about 0.3 ns. A
``buf_16`` at the root took 0.19 ns back on the same placement.

4 Clock window
==============

Gating moves the lanes' clock latency, and the lane budget is not revised,
so the lanes must keep their clock offset against the top inside the
window of Picabo-ACQ Specification, section 10.8. The trials are given in
the following table, as the offset of ``u_lane0`` to ``u_lane3`` at the slow
and fast corners in the flat timing (ns), with the verdicts of ``make
check-clock-window``, ``make check-budget`` and ``make flat-timing``.

=====  ========================================  ================  ================  ======  ======  ====
Trial  Build                                     Slow              Fast              Window  Budget  Flat
=====  ========================================  ================  ================  ======  ======  ====
N      lane gated, tree builder's own balance    -0.036 to -0.004  +0.023 to +0.043  fail    fail    pass
I1     lane gated, lanes on a branch buffer      +0.195 to +0.205  +0.122 to +0.130  fail    -       fail
I2     lanes hung on the port, tree delayed      -0.389 to -0.343  -0.071 to -0.042  fail    -       fail
I3     top repaired to 0.03 ns on global routes  -0.436 to -0.417  -0.075 to -0.060  pass    fail    fail
I4     top gated, outputs' margin 0.25 ns        -0.389 to -0.376  -0.045 to -0.035  fail    fail    fail
I5     top repaired to 0.1 ns                    -0.404 to -0.354  -0.055 to -0.023  fail    pass    pass
I6     aimed 0.16 ns early                       -0.546 to -0.534  -0.128 to -0.118  pass    fail    fail
I7     aimed 0.135 ns early                      -0.443 to -0.431  -0.090 to -0.081  pass    pass    pass
=====  ========================================  ================  ================  ======  ======  ====

Left to the tree builder (trial N) the gated lanes came out 0.35 ns later
against the top than in release 1.1, so each lane's clock pin is now hung
again after the tree is built, on the tap and driver that put it at a set
offset, and the tree behind the clock port is delayed one buffer at a time
while no tap is early enough (four buffers in trial I7). The offsets at
the tree stage read 0.05 to 0.12 ns earlier than the flat timing, and the
fast corner moves about half as far as the slow one, because the lanes'
clock runs mostly on wire from the port and the top's on cells. The budget
views of the lane keep 0.05 ns in hand, and 0.25 ns on the outputs' latest
figures, since ``scan_out``'s latest figure read up to 0.17 ns over them.
Trials I5 and I7 were meant to raise the views' margin to 0.1 and 0.15 ns,
after ``hyp_credit``'s earliest figure read 0.05 and 0.09 ns under them in
trials I4 and I6, but the build folder kept the views of trial I4, since no
file that they depend on had changed, so trials I4 to I7 all ran with
0.05 ns. A clean build found it, and the margins are now stamped. Trial I7
is the layout of section 6.

5 Spare cells
=============

Both levels carry clusters of 11 cells (Picabo-ACQ Specification, section
9.5): 20 clusters in the lane (220 cells, 0.7 %) and 35 in the top (385
cells, 1.0 %). On the release 1.1 RTL the lane's placed density rose from
74.7 to 75.4 %, its datapath band from 86.0 to 87.0 % at global placement,
and the port band stayed at 85.9 %. Both levels' routes read 0 at the first
route and after repair, and so did the top with four other placement seeds
(2 to 5), on that RTL. A first spread that put clusters in the hub between
the corridors left one track over at seed 5, so the hub takes none. The
spares alone moved the lanes 0.046 ns later against the top, out of the
clock window, which led to the hanging of section 4. The floorplan check
verifies the spares' count, mix, regions, ties, open outputs, scan chains
and clock, and fails on four altered placed DEFs.

6 Layouts of run 20
===================

The layouts of trial I7 were built on six threads from commit cb6871a's
scripts with the budget views of 50 ps (section 4). A clean checkout of
commit e82e612, which sets that margin, gave the same DEF and GDS files of
both levels on six threads. Each level was given a sign-off run with
``--record``. The lane passed (SIGNOFF PASS, 29 passed, record written).
The top failed on two checks (section 7), and its record was written all
the same, so ``runs/signoff.csv`` holds run 20's figures of both levels.
The main figures are given in the following table.

==========================  =========  ============  ==========  =============
Figure                      Lane, 1.1  Lane, run 20  Block, 1.1  Block, run 20
==========================  =========  ============  ==========  =============
``power_mw``                23.784     21.458        117.779     99.565
``workload_energy_nj``      9,592.5    8,654.6       47,503.0    40,156.9
Setup slack (ns)            +0.489     +0.133        +0.342      +0.149
Hold slack (ns)             +0.099     +0.079        +0.102      +0.081
IR drop (% VDD)             0.222      0.192         0.570       0.271
Cells (synthesis)           25,906     26,363        29,460      29,800
Overflow, first and repair  0 / 0      0 / 0         0 / 0       0 / 0
==========================  =========  ============  ==========  =============

The block's energy over the workload run is 15.5 % below release 1.1's, the
lane's 9.8 % and the top's own 39.4 % (5,538.5 against 9,133.0 nJ). The run's
length and all 45 phase-boundary lines of the workload equal release 1.1's
(``make check-phases``), so the energies compare over identical windows.

The phase windows and the waiting power of these layouts (``make
energy-windows``, ``make wait-power``, ``make energy-model``) are given in
the following table (nJ, or mW where stated), beside release 1.1's of the
run 19 record. The waiting power comes from the same own bench and read, and
its check against the sign-off's windows was not repeated on these layouts.

===============================  ===========  ========
Term                             Release 1.1  Run 20
===============================  ===========  ========
Capture window, block            1,350.8      653.6
Transform window, block          9,295.2      5,944.8
Search window, block             51,200.9     47,778.7
P_wait, lane (mW)                4.943        2.267
P_wait, top without lanes (mW)   15.269       3.826
P_wait, block (mW)               35.041       12.894
E_beat                           0.223        0.235
Capture at the live rate         70,310       26,029
Re-acquisition at the live rate  130,806      79,752
===============================  ===========  ========

At the live rate a re-acquisition takes 39 % less energy, most of it from
the waiting block, whose power fell by 63 %. The search window gains least
(7 %), since the working memories' accesses and the butterflies' switching
stay.

``make signoff`` ran on a clean checkout of commit 3ca6fbb with an empty
build folder in 49 minutes on six threads. The lane ended SIGNOFF PASS (30
passed, its record compared), and every one of the project's own checks
passed, the strict antenna deck, the grid's current density and the sum of
both levels' IR drops included. The top ended with its two open items and a
pending row for its record that matched nothing, which was then removed.

7 Open items and weaknesses
===========================

The top's sign-off run failed two checks, which ``signoff/pending`` lists:

* ``mutants``: 25 of the 30 mutants over all modules are caught, one under
  the bar of 26 (release 1.1: 28). Three survivors are new with the gating:
  ``u_read_xbar.read_done[3]`` stuck at 1, which leaves a bank register's
  gate open and changes no output; bank 2's read enable stuck at 1, whose
  extra reads meet a register whose gate stays closed; and the result
  writer's ordering term ``!pending[j]`` inverted. The sign-off's analysis
  did not prove or set aside the first two. The locked testbench cannot
  change in this release. A run with more patience for that analysis did
  not finish before this record.
* ``parasitics``: the sign-off's extraction leaves one net of the top
  (``_14811_``, a NOR2 driving five loads) in two parts, the driver's and
  the loads', which the router and the routing check take as joined. The
  net carries the router's patch shapes, which that extraction leaves out,
  and its route ends at both sides of an inverter's input pin, so the parts
  meet through a patch or a pin shape; which of the two was not settled.
  Rerouting the net alone gave the same split.

The lane's new mutant survivors, both in the
control draw and within its bar, open a gate through reset that the
registers' own clears already settle (``u_power_unit.u_cg_power`` and
``u_cg_control`` with their ``!rst_n`` or ``engine_busy`` term stuck at 0).

Run 17's check with four other placement seeds was repeated on the top with
its spares and gating, by the placer's seed in a hook of its own outside the
project: seeds 3 and 5 routed with 0 and 0, seed 2 with 17 tracks over at the
first route and 15 after repair, and seed 4 with 34 and 26. The top's route
margin is therefore not kept with the spare cells and gates together, and
the layout of run 20 reaches 0 with its own seed only. The same check on
the release 1.1 RTL with the spares gave 0 and 0 at all four seeds.

The lane's register-by-register proof against release 1.1 (``make
equivalence-release-lane``) lists the registers whose idle contents changed,
but the item pipeline, the butterflies' product and result kinds and the
power unit's stream registers were not proved at an induction depth of 4.
They are all zero between passes, so holding and reloading give the same
value, and the twelve bench runs gave every port transfer in the same cycle
as release 1.1, but no proof of this was completed. The top's proof (``make
equivalence-release-top``) passed on its RTL, which is that of the layouts.
