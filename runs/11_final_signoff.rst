==============================================
Run 11: layouts and sign-off of commit 808559f
==============================================

Both levels were built from a clean checkout of commit 808559f by ``make gds
views`` on six threads, then signed off whole with ``--record`` (lane first,
then the top), and the project's own checks were run one by one as ``make
signoff`` runs them. The layouts equal, file for file, those of the candidate
build that the flat-timing record was first made from. This run made the
figures of ``runs/signoff.csv``.

1 Verdicts
==========

Both levels end SIGNOFF PASS. The last lines of each run are these::

    SIGNOFF PASS search_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS picabo_acq: 30 passed; not applicable: frozen, rebuilt, faults, record

``record`` wrote the figures and compared none, since the run recorded them.
``lock`` compared both limit files and passed. The lane took 14.7 minutes and
the top 20.2 minutes at ``-j 6``.

The main figures of each level are given in the following table, from the
runs' figure lines and check items.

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
Coverage, lines and branches    99.41 %, 99.36 %      99.69 %, 99.60 %
Mutants, all and control        93.3 %, 80 %          93.3 %, 85 %
==============================  ====================  ====================

The lane's worst setup path runs from ``u_product_port.tag_read[1]`` to the
address of ``u_wm0``, and its worst hold path from ``rd_data[22]`` to its
capture register. The top's least setup slack is on a scan path into
``u_lane3``, and its least hold slack at the fast corner from
``u_capture_writer.cw_we`` to a sequencer register.

2 Own checks
============

The own checks gave the results in the following table.

========================  ========  ==================================================
Check                     Result    Figure
========================  ========  ==================================================
``floorplan-targets``     passed    lane outline held, utilization 67.7 % of the free area
``route-targets``         listed    overflow 3 (lane) and 22 (top), both pending rows
``flat-timing``           passed    all regions meet, boundaries +0.767 ns, +0.244 ns
``check-tm2``             passed    no TopMetal2 spacing fault
``check-current``         failed    its bad case passed, see below
``check-ir-sum``          passed    largest sum 0.114 % (3 % allowed), VDD at ``u_lane1``
``check-antenna-strict``  passed    worst ratio 198.8 of 200, on Metal4 in the top
========================  ========  ==================================================

``check-current`` failed on its own test case, not on the layout. The bad
case scales the wire segment with the largest current a hundred times. With
the supplies fed at their real points that segment is a TopMetal1 strap next
to a feed point, and a hundredfold current stayed under that layer's limit,
so the bad case passed. Commit f8ee9ec scales it ten thousand times, and the
check then passed on both runs, with the top's Metal1 at 13 % of its limit.

3 Open items
============

Both levels still overflow at global route, by 3 tracks in the lane and 22 in
the top, and detailed routing ends with no violation at either. The rows of
``signoff/pending`` give the place and cause of each (records of runs 07 and
08). The strict antenna check passed with 1.2 ratio points to spare, so a
later layout can trip it on an ordinary top-level net.
