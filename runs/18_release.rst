===============================
Run 18: release 1.1, second cut
===============================

Release 1.1 was built again from a clean checkout of commit fdc69ac with an
empty build folder, on six threads. Three steps ran in order: ``make
signoff``, then ``signoff run --release`` on ``search_lane`` and then on
``picabo_acq``, then ``make handoff``. Both levels were rebuilt from
synthesis inside ``make signoff``. The lane's routed DEF equals that of the
first cut (the run 16 record), and the top's that of commit dec47f3 (the run
17 record).

1 Record
========

The top's new layout moved its sign-off figures out of the record's
tolerances. The record was written by ``signoff run --record`` on the lane
and then on the top, in a clean checkout of commit dec47f3 with an empty
build folder, and committed as ``runs/signoff.csv`` in commit fdc69ac. The
lane's run left its rows unchanged. Both record runs ended with SIGNOFF
PASS::

    SIGNOFF PASS search_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS picabo_acq: 30 passed; not applicable: frozen, rebuilt, faults, record

2 Steps
=======

The steps of the release and their times are given in the following table.

=====================================================  ============  ==========
Step                                                   Result        Time
=====================================================  ============  ==========
``make signoff``                                       passed        52.5 min
``signoff run signoff/search_lane.toml --release``     SIGNOFF PASS  10.6 min
``signoff run signoff/picabo_acq.toml --release``      SIGNOFF PASS  18.9 min
``make handoff``                                       passed        1.8 min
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
table gives, and ``signoff/pending`` lists no row, so none passed through
an open item.

========================  ======  ==================================================
Check                     Result  Figure
========================  ======  ==================================================
``floorplan-targets``     passed  0 failed
``route-targets``         passed  0 tracks over at both global routes of each level
``flat-timing``           passed  0 failures in six reports
``budget-targets``        passed  56 of 56 instance groups fit
``check-tm2``             passed  no TopMetal2 spacing violation
``check-current``         passed  worst layer the top's Metal1, at 36 % of its limit
``check-ir-sum``          passed  0.320 % at most against 3 %
``check-antenna-strict``  passed  worst gate 168.4 of 200, 116 from 75 % of a limit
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
Setup, slow corner                  +0.489 ns           +0.342 ns
Hold, slow corner                   +0.286 ns           +0.331 ns
Hold, fast corner                   +0.099 ns           +0.102 ns
Worst load, slow corner             44.4 %              83.9 %
IR drop, VDD and VSS                0.222 %, 0.169 %    0.570 %, 0.534 %
Strict antenna deck, worst gate     167.5 (Metal3)      168.4 (Metal4)
Overflow, first and after repair    0 and 0             0 and 0
Router violations                   0                   0
Cell area                           415,659 um2         640,612 um2
Power, workload                     23.78 mW            117.78 mW
Mutants, all and control            93.3 %, 80 %        93.3 %, 90 %
Coverage, lines and branches        99.40 %, 99.36 %    99.69 %, 99.60 %
==================================  ==================  ==================

The sum of both levels' drops is at most 0.320 % (VDD at ``u_lane1`` and
``u_lane3``) against 3 %. The lane's strict antenna figure is the worst gate
inside the lanes of the block's GDS. The top's side of the lane budget fits
at every instance for all 56 instance groups; ``rst_n`` under test arrives
0.594 ns after the lanes' clock at the earliest (``u_lane2``) against
0.48 ns, and 12.130 ns at the latest (``u_lane3``) against 12.58 ns.

6 Hand-off
==========

``make handoff`` wrote 31 files and the manifest (463 MB), which names
commit fdc69ac as clean. Every bad case of its checks failed with the
check's own line and every good case passed. Each level's LEF and Liberty
read back with the routed netlist's ports, each LEF was placed once in R0,
MY, MX and R180, and each of the six hand-off SDCs gave every port the slack
of the project's SDC of its mode to 0.000 ps in setup and in hold at the slow
corner (199 ports of the lane, 149 of the top). The top's reference pin is
now ``u_result_writer.lane_second[50]$_DFFE_PP0P_/CLK``, 1.2 ps before the
mean arrival at the slow corner; the lane's is unchanged (Picabo-ACQ
Integration Notes, section 12.1).

7 Not run
=========

Metal fill and the kit's density rules, the kit's extra DRC rules,
dynamic IR drop and a clock-pin slew check were not run, as in release 1.0.
