=====================
Run 16: release 1.1
=====================

Release 1.1 was built from a clean checkout of commit 936325d with an empty
build folder, on six threads. Three steps ran in order: ``make signoff``,
then ``signoff run --release`` on ``search_lane`` and then on
``picabo_acq``, then ``make handoff``. Both levels were rebuilt from
synthesis inside ``make signoff``, and their routed DEF files equal those of
commit b37372e (the run 15 record).

1 Record
========

The layouts of run 15 moved the sign-off's figures out of the tolerances of
the record that release 1.0 had written (the lane's setup slack from +0.112
to +0.489 ns, the top's from +0.533 to +0.202 ns). A ``make signoff`` run of
commit ef8596a on a clean checkout therefore failed the record check at both
levels and passed every other check, the own checks included. The record
was then written by ``signoff run --record`` on each level, in a second
clean checkout of the same commit, and committed as ``runs/signoff.csv`` in
commit 936325d. Both record runs ended with SIGNOFF PASS::

    SIGNOFF PASS search_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS picabo_acq: 30 passed; not applicable: frozen, rebuilt, faults, record

2 Steps
=======

The steps of the release and their times are given in the following table.

=====================================================  ============  ==========
Step                                                   Result        Time
=====================================================  ============  ==========
``make signoff``                                       passed        66.1 min
``signoff run signoff/search_lane.toml --release``     SIGNOFF PASS  13.5 min
``signoff run signoff/picabo_acq.toml --release``      SIGNOFF PASS  20.8 min
``make handoff``                                       passed        2.0 min
=====================================================  ============  ==========

3 Verdicts
==========

``make signoff`` ended with SIGNOFF PASS at both levels, the record
compared. Its last lines of each level were these::

    SIGNOFF PASS search_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS picabo_acq: 31 passed; not applicable: frozen, rebuilt, faults

The release runs ended with these lines::

    SIGNOFF PASS search_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS picabo_acq: 31 passed; not applicable: frozen, rebuilt, faults

4 Own checks
============

The twelve own checks of ``make signoff`` all passed, as the following
table gives. The route and budget targets passed through their rows of
``signoff/pending``, each of which matched its failure, with no row left
over::

    OPEN check_route/picabo_acq_overflow  0 at global route, 1 after repair, where detailed routing starts
    OPEN check_budget/rst_n_input_capture_shift  latest 12.214 (u_lane2 rst_n, shift) against 12.58, earliest 0.427 (u_lane0 rst_n, capture) against 0.48, outside the budget at u_lane0 u_lane1

========================  ======  ==================================================
Check                     Result  Figure
========================  ======  ==================================================
``floorplan-targets``     passed  0 failed
``route-targets``         passed  the top's overflow after repair listed
``flat-timing``           passed  0 failures in six reports
``budget-targets``        passed  54 of 56 instance groups fit, ``rst_n`` listed
``check-tm2``             passed  no TopMetal2 spacing violation
``check-current``         passed  worst layer the top's Metal1, at 32 % of its limit
``check-ir-sum``          passed  0.320 % at most against 3 %
``check-antenna-strict``  passed  worst gate 176.5 of 200, 127 from 75 % of a limit
``scan-flush``            passed  every chain shifted its pattern through
``reset-xcheck``          passed  no unknown output after reset
``read-loop``             passed  5 cycles
``sim-checks-fail``       passed  every bad input failed
========================  ======  ==================================================

5 Figures
=========

The main figures of the release are given in the following table.

==================================  ==================  ==================
Figure                              ``search_lane``     ``picabo_acq``
==================================  ==================  ==================
Setup, slow corner                  +0.489 ns           +0.202 ns
Hold, slow corner                   +0.286 ns           +0.366 ns
Hold, fast corner                   +0.099 ns           +0.081 ns
Worst load, slow corner             44.4 %              85.4 %
IR drop, VDD and VSS                0.222 %, 0.169 %    0.459 %, 0.491 %
Strict antenna deck, worst gate     167.5 (Metal3)      176.5 (TopMetal1)
Overflow, first and after repair    0 and 0             0 and 1
Router violations                   0                   0
Cell area                           415,659 um2         632,373 um2
Power, workload                     23.78 mW            117.64 mW
Mutants, all and control            93.3 %, 80 %        93.3 %, 90 %
Coverage, lines and branches        99.40 %, 99.36 %    99.69 %, 99.60 %
==================================  ==================  ==================

The sum of both levels' drops is at most 0.320 % (VDD at ``u_lane1`` and
``u_lane3``) against 3 %. The lane's strict antenna figure is the worst
gate inside the lanes of the block's GDS. The top's side of the lane budget
fits at every instance for 54 of 56 instance groups, and ``rst_n`` under
test arrives 0.427 ns after the lanes' clock at ``u_lane0`` and ``u_lane1``
against 0.48 ns.

6 Hand-off
==========

``make handoff`` wrote 31 files and the manifest (463 MB), which names
commit 936325d as clean. Every bad case of its checks failed with the
check's own line and every good case passed. Each level's LEF and Liberty
read back with the routed netlist's ports, each LEF was placed once in R0,
MY, MX and R180, and each of the six hand-off SDCs gave every port the slack
of the project's SDC of its mode to 0.000 ps in setup and in hold at the slow
corner (199 ports of the lane, 149 of the top). The reference pins and
their arrivals are those of Picabo-ACQ Integration Notes, section 12.1.

7 Not run
=========

Metal fill and the kit's density rules, the kit's extra DRC rules,
dynamic IR drop and a clock-pin slew check were not run, as in release 1.0.
