==================================
Run 25: placement seeds on tracks
==================================

Run 24's seed check left the top of commit 69d0d35 two tracks over at
placement seed 5's first global route and one after repair, with seeds 2 to
4 at 0. This run found the cause in the router's log, and kept the top's
global route on its tracks, as the lane's already was. All five seeds then
routed to 0 at both global routes. The layout of the change, commit 94e3df3,
was built and signed off from a clean checkout (section 3).

The trials ran in a checkout of commit 69d0d35 with run 24's build, on two
threads, and started from the top's power grid. Each ran placement, the
clock tree and global routing; "own seed" is the placer's default seed on
two threads, which is not the layout's (six threads).

1 Cause
=======

Seed 5 run again alone reproduced run 24's figures (2 and 1 tracks). Its
first global route reached 4 tracks over after nine rounds and then turned
to its last resort, routing the upper layers off their tracks (the
router's warning GRT-9013, ``tools/log_excerpts.rst``, section 7), and
ended at 2: one horizontal edge on Metal3 at the west corridor's east end,
(1,224.0, 1,238.4) um, and one vertical edge on Metal4 in the west part,
(144.0, 1,224.0) um. The lane's global route has been kept on its tracks
since run 15 for the same warning. The top's own seed and seeds 2 to 4
never reached the last resort.

The west part was also the densest band of the spine at global placement
(73.4 %, against 66.2 % in the hub and 72.3 % in the east part), since the
code generator and the command parser are held there, so a density cap on
the west part was tried as well.

2 Trials
========

The trials are given in the following table. The overflow is that of the
first global route and of the route after repair, in tracks, at each seed.
A west cap is a placement blockage of the given density over the west part
(up to the corridor cap's box) during global placement only.

========  =================================================  ========  =====  =====  =====  =====
Trial     Change                                             Own seed  2      3      4      5
========  =================================================  ========  =====  =====  =====  =====
base      none (commit 69d0d35)                              -         -      -      -      2/1
westcap   west cap 70 %                                      0/0       1/0    0/0    0/0    0/0
west72    west cap 72 %                                      1/1       0/1    0/0    0/1    0/1
wit       westcap's placements, 100 rounds, on tracks        0/0       1/0    0/0    0/0    0/0
it        base placements, 100 rounds, on tracks             0/0       0/0    0/0    0/0    0/0
kt        base placements, on tracks                         0/0       0/0    0/0    0/0    0/0
========  =================================================  ========  =====  =====  =====  =====

The west caps took the west part to 66 to 67 % and the hub to 71 to 73 %,
and the single edges over moved to the west corridor's east end and the
east corridor instead. A given number of rounds (100) turns off the
router's early end, but westcap's seed 2 still ended at round 22 with one
edge over its adjusted capacity and free tracks, as run 17's trial X2 had.
Trial kt, with the placements of the base flow and only ``-keep_to_tracks``,
routed every seed to 0; seed 5 ended its first route at round 18 and gave no GRT-9013. It is
the change kept (``tools/hooks/picabo_acq.global_route.tcl``, Picabo-ACQ
Specification, section 9.6), and no placement setting changed.

3 Layout of commit 94e3df3
==========================

``make signoff`` ran on a clean checkout of commit 94e3df3 with an empty
build folder, on six threads, in 54 minutes. The lane's DEF and GDS equal
run 24's, and the top's placement and global route equal run 24's
(``5_1_grt.def``), while its detailed wires changed, since the router's
guides did. Both levels' sign-off runs and all 15 own checks passed; the
top's verdict is SIGNOFF OPEN on its mutants alone (25 of 30, as in run
24), and its record check passed against run 24's record::

    SIGNOFF PASS search_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN picabo_acq (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

A ``--record`` run of the top with an output folder of its own then
renewed the top's rows of ``runs/signoff.csv`` for this layout (commit
afbaf47), ending SIGNOFF OPEN on its mutants. ``make seed-check`` on the
same build routed every seed to 0 at both global routes::

    seed 2 overflow first        0 tracks on    0 gcell edges
    seed 2 overflow repair       0 tracks on    0 gcell edges
    seed 3 overflow first        0 tracks on    0 gcell edges
    seed 3 overflow repair       0 tracks on    0 gcell edges
    seed 4 overflow first        0 tracks on    0 gcell edges
    seed 4 overflow repair       0 tracks on    0 gcell edges
    seed 5 overflow first        0 tracks on    0 gcell edges
    seed 5 overflow repair       0 tracks on    0 gcell edges

The top's figures against run 24's are given in the following table.

===============================  ==========  ==========
Figure                           Run 24      Run 25
===============================  ==========  ==========
Setup slack, slow (ns)           0.1348      0.1389
Hold slack, fast (ns)            0.1012      0.1012
``power_mw``                     99.510      99.510
``workload_energy_nj``           40,134.8    40,134.9
Cell area (um2)                  638,535     638,538
Wire length (m)                  3.1688      3.1686
Worst static IR drop (%)         0.47        0.47
Spread at port registers (ns)    0.285       0.285
===============================  ==========  ==========

The flow's own figures (``make flat-timing``, ``make check-budget``) were::

    PASS picabo_acq setup  WNS +0.111 ns, TNS 0.000 ns on extracted wires
    PASS picabo_acq hold  worst hold +0.102 ns
    PASS hyp_ output all  latest 0.453 (u_lane0 hyp_credit, shift) against 0.56, earliest 0.035 (u_lane0 hyp_credit, capture) against -0.22
    PASS scan_out output func  latest 5.114 (u_lane1 scan_out, func) against 5.27, earliest 0.215 (u_lane0 scan_out, func) against -0.02
    check_budget: 0 failed

4 Mutants
=========

The top's mutant check gave the same five survivors as run 24. A scratch
copy of the top's configuration with ``patience = 8`` gave the same verdict
in the same time (593 s). Its logs show the proof that would replace
survivor 5 (``read_done[3]`` stuck at 1) run under a CPU limit of 20 s, and
the analysis that would set survivor 19 (bank 2's read enable stuck at 1)
aside under one of 41 s, as in run 24's sign-off with ``patience = 2``; the
first log ends with no verdict, and the second in the middle of its
search. The proof model holds about 630,000 cells. ``make mutant-proofs``
still stands in for survivor 5, and the item stays in ``signoff/pending``.
The scratch copy was not kept.

5 Not checked
=============

The trials' logs are outside the repository, and only the figures above
were kept. Trials westcap, west72 and wit were not routed in detail, and
none of the trials was signed off. The energy windows, the waiting power
and the live-rate model were run again on this build (run 26 record,
section 2).
