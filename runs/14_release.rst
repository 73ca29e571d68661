=====================
Run 14: release 1.0
=====================

Release 1.0 was built from a clean checkout of commit 471e5eb with an empty
build folder, on six threads. Three steps ran in order: ``make signoff``,
then ``signoff run --release`` on ``search_lane`` and then on
``picabo_acq``, then ``make handoff``. Both levels were rebuilt from
synthesis inside ``make signoff``.

1 Steps
=======

The steps and their times are given in the following table.

=====================================================  ============  ==========
Step                                                   Result        Time
=====================================================  ============  ==========
``make signoff``                                       passed        57.2 min
``signoff run signoff/search_lane.toml --release``     SIGNOFF PASS  11.3 min
``signoff run signoff/picabo_acq.toml --release``      SIGNOFF PASS  18.6 min
``make handoff``                                       passed        8 s
=====================================================  ============  ==========

The first attempt of the release runs also gave ``--record``, which the
sign-off refuses with a release (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``). The release runs
were then started again without it, and the figures were recorded by a run
of their own (section 4).

2 Verdicts
==========

``make signoff`` ended with SIGNOFF PASS at both levels, the record
compared. Its last lines of each level were these::

    SIGNOFF PASS search_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS picabo_acq: 31 passed; not applicable: frozen, rebuilt, faults

The release runs ended with these lines::

    SIGNOFF PASS search_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS picabo_acq: 31 passed; not applicable: frozen, rebuilt, faults

Both reports mark the run as a release. The release bars left out the kit's
extra DRC rules at both levels, as they do above 10,000 cells, and both runs
compared their figures with ``runs/signoff.csv`` and passed.

The main figures of both levels are given in the following table, from the
figure lines of the release runs. They equal those of run 11 and of
``runs/signoff.csv``.

==============================  ====================  ====================
Figure                          ``search_lane``       ``picabo_acq``
==============================  ====================  ====================
Setup, func, slow corner        +0.112 ns             +0.533 ns
Hold, func, fast corner         +0.108 ns             +0.080 ns
Cells, synthesis                25,906                29,460
Cell area, routed               0.417 mm2             0.622 mm2
Die                             1.309 mm2             6.966 mm2
Power                           23.86 mW              118.14 mW
IR drop, VDD and VSS            0.046 %, 0.054 %      0.116 %, 0.118 %
Coverage, lines and branches    99.40 %, 99.36 %      99.69 %, 99.60 %
Mutants, all and control        93.3 %, 80 %          93.3 %, 90 %
block_cycles, search_cycles     11,811, 23,686        11,811, 23,686
==============================  ====================  ====================

3 Own checks
============

The own checks of ``make signoff`` gave the results in the following table.

========================  ========  ==================================================
Check                     Result    Figure
========================  ========  ==================================================
``floorplan-targets``     passed    lane outline held, utilization 67.7 %
``route-targets``         passed    only through the two overflow rows of
                                    ``signoff/pending``, lane 3 and top 22
``flat-timing``           passed    every region meets, boundaries +0.767 ns setup,
                                    +0.244 ns hold
``check-tm2``             passed    no TopMetal2 spacing fault
``check-current``         passed    every bad case failed, both runs within limits
``check-ir-sum``          passed    largest sum 0.114 % of 3 %, VDD at ``u_lane1``
``check-antenna-strict``  passed    worst ratio 198.8 of 200, Metal4 in the top; the
                                    deck took 19.7 min
``scan-flush``            passed    every chain of both levels, no flop outside them
``reset-xcheck``          passed    every control output of both levels settled after
                                    reset
``read-loop``             passed    5 cycles without contention
``sim-checks-fail``       passed    every bad input of the simulation checks failed
========================  ========  ==================================================

4 Record and hand-off
=====================

The figures were recorded by ``signoff run --record`` on both levels in a
second clean checkout of commit 471e5eb, whose layouts were built by ``make
gds views``. Both ended SIGNOFF PASS, with the record
check not applicable since the runs recorded, the routed DEF and
GDS of both levels equal by SHA-256 those of the release checkout, and the
renewed ``runs/signoff.csv`` equals the committed file byte for byte, so the
record did not move.

``make handoff`` wrote 33 files and the manifest into ``build/handoff/``
(479 MB). It ran once right after ``make signoff``, when the first release
attempt had stopped at its options, and again after both release runs, which
is the manifest kept (06:09 UTC). The manifest names commit 471e5eb with a clean tree, and the lane's
LEF, GDS and three Liberty views have the checksums of the files that the
top's sign-off read. The top's LEF and its Liberty of each corner read back
with exactly the routed netlist's 149 ports.

5 Open items
============

Global routing still overflows by 3 tracks in the lane and 22 in the top,
the two rows of ``signoff/pending``, so the design is not signed off as a
whole. The strict antenna check passed with 1.2 ratio points to spare. Metal
fill, the kit's density and extra DRC rules, dynamic IR drop and a clock-pin
slew check were not run.
