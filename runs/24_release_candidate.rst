==========================================
Run 24: release 1.2, second candidate
==========================================

Release 1.2's second candidate was built from a clean checkout of commit
69d0d35 with an empty build folder, on six threads. Its lane equals run
21's by its DEF and GDS files, and its top is the layout of run 22's step f
(Run 22: placement seeds), equal to it by its DEF file. The top's figures
moved, so its sign-off failed its record check, which a ``--record`` run of
its own then renewed (commit 46f5890). The release runs and the hand-off
ran on the same build after that. The lane passed the sign-off under the
release bars, and the top failed its mutants only, so release 1.2 is not
signed off.

1 Steps
=======

The steps and their times are given in the following table.

=====================================================  ==============  ==========
Step                                                   Result          Time
=====================================================  ==============  ==========
``make signoff``                                       failed, record  56.1 min
``signoff run signoff/picabo_acq.toml --record``       SIGNOFF OPEN    11.5 min
``signoff run signoff/search_lane.toml --release``     SIGNOFF PASS            7.4 min
``signoff run signoff/picabo_acq.toml --release``      SIGNOFF FAIL            11.6 min
``make handoff``                                       passed            1.3 min
``make seed-check``                                    failed, seed 5            6.6 min
=====================================================  ==============  ==========

``make signoff`` ran every own check, and all 15 passed, but it failed
because the top's sign-off did. Its last lines of each level were these::

    SIGNOFF PASS search_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    FAIL  record       16 of 17 items passed, 0 s
            fail wire_length_um: 3.1688e+06, recorded as 2.9797e+06 (within 5.96e+04)
    SIGNOFF FAIL picabo_acq (not signed off): 29 passed; failed: record; open: mutants; not applicable: frozen, rebuilt, faults

The top's wires grew by 6.3 %, since the corridors' density cap spreads the
corridors' cells into the hub and the end parts. The record run, with its
own output folder, renewed the top's rows of ``runs/signoff.csv`` and ended
with::

    SIGNOFF OPEN picabo_acq (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The release runs ended with these lines::

    SIGNOFF PASS search_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL picabo_acq (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

``make handoff`` built the delivery (31 files) and read back the hand-off
SDCs of both levels. Its manifest names commit 69d0d35 as dirty with six
changed or untracked paths, which were the renewed record and the layout
pictures and spare list of the integration notes, made in the same checkout
before the hand-off. The block's new reference pin is
``u_snapshot_fft.real_lower[0]$_DFF_PP0_/CLK``, 0.1 ps from the mean at the
slow corner.

``make seed-check`` on the same build routed seeds 2 to 4 to 0 at both
global routes, and seed 5 to 2 tracks over at the first route and 1 after
repair::

    seed 5 overflow first        2 tracks on    2 gcell edges
    seed 5 overflow repair       1 tracks on    1 gcell edges

The first route's edges are a horizontal one at the west corridor's east
end, (1,224.0, 1,238.4) um, and a vertical one in the west part at
(144.0, 1,224.0) um, and the repaired route's a vertical one at (216.0,
1,216.8) um. Run 21's layout had 17 and 34 tracks over at seeds 2 and 4.

2 Figures
=========

The sign-off figures of the top against run 21's are given in the following
table. The lane's figures are run 21's to the last digit.

===============================  ==========  ==========
Figure                           Run 21      Run 24
===============================  ==========  ==========
Setup slack, slow (ns)           0.149       0.135
Hold slack, fast (ns)            0.081       0.101
``power_mw``                     99.565      99.510
``workload_energy_nj``           40,156.9    40,134.8
Cell area (um2)                  636,390     638,535
Wire length (m)                  2.980       3.169
Synthesized cells                29,800      30,175
Worst static IR drop (%)         0.27        0.47
Spread at port registers (ns)    0.163       0.285
===============================  ==========  ==========

The top's synthesis reads the constraints, whose chain outputs changed, so
its netlist is new, and the sign-off's equivalence and register checks
passed on it. The block's ``workload_energy_nj`` stays 15.5 % below release
1.1's 47,503.0 nJ.

``make wait-power``, ``make energy-windows`` and ``make energy-model`` ran
on the same build after the release runs. The block waits at 12.99 mW (run
20: 12.89 mW), and one re-acquisition at the live rate takes 79,913 nJ (run
20: 79,752 nJ)::

    P_wait, block                                      12.987 mW
    search of four hypotheses                         47779.3
    re-acquisition                                    79913.2

A first run of the top's windows went side by side with the lane's release
run, which empties the lane's sign-off folder first. Three of its windows
gave the block less than its four lanes, so the top's energy came out
negative there. The top's five windows were run again alone and gave the
figures above.

3 Not checked
=============

The release runs and the hand-off ran on the build of ``make signoff``
after the record was renewed, not on a second clean checkout of commit
46f5890, which differs from 69d0d35 in ``runs/signoff.csv`` and documents
only.
