==========================================
Run 26: release 1.2, third candidate
==========================================

Release 1.2's third candidate was built from a clean checkout of commit
702117e with an empty build folder, on six threads. Its layouts equal run
25's by their DEF and GDS files, and its lane that of run 21. The top's
record had been renewed for these layouts in run 25 (commit afbaf47), so
``make signoff`` passed. The release runs and the hand-off ran on the same
build after it, in that order, with nothing changed in the checkout. The
lane passed the sign-off under the release bars, and the top failed its
mutants only, so release 1.2 is not signed off.

1 Steps
=======

The steps and their times are given in the following table.

=====================================================  ==============  ==========
Step                                                   Result          Time
=====================================================  ==============  ==========
``make signoff``                                       passed          64.7 min
``signoff run signoff/search_lane.toml --release``     SIGNOFF PASS    11.9 min
``signoff run signoff/picabo_acq.toml --release``      SIGNOFF FAIL    20.3 min
``make handoff``                                       passed          1.3 min
=====================================================  ==============  ==========

``make signoff`` ran the sign-off of both levels and then its 16 own
checks, each of which passed::

    SIGNOFF PASS search_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN picabo_acq (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
    floorplan-targets passed
    ...
    sim-checks-fail passed
    seed-check passed

The seed check routed seeds 2 to 5 to 0 tracks over at both global routes,
as in run 25. The release runs ended with these lines::

    SIGNOFF PASS search_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL picabo_acq (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The top's release run in the table is its second. The first went side by
side with the lane's, which empties the lane's sign-off folder when it
starts, and the top's run reads the lane's verdict and power from that
folder. It therefore ended with ``levels``, ``record`` (the block's power
read as 13.677 mW, without its lanes), ``drc`` (4,096 Metal1 pin shapes
off the 5 nm grid inside the instance ``u_lane1``, which the second run
did not report) and ``lvs`` (nothing
showed the lane clean) failed besides ``mutants``, in 48 minutes. It was
set aside, and the top's release run was made again alone once the lane's
had ended. Nothing in the checkout or the build's layouts changed between
them.

``make handoff`` built the delivery (31 files), read back both levels'
views and SDCs, and wrote a manifest that names commit 702117e as clean.
The block's reference pin is now
``u_code_gen.g_lane[2].offset_q[0]$_DFF_PP0_/CLK`` (0.1 ps from the mean at
the slow corner, 14.3 ps at the typical and 16.8 ps at the fast corner),
and the lane's is unchanged.

``make ci`` on a fresh clone of commit 702117e with an empty HOME, which
runs both levels' function sign-off beside its other steps, gave 26
passed, 0 failed, in 16.9 minutes with the package step. The first
release run of the top ran beside it for eight of those minutes. Both
function steps took 14.3 minutes together, and the other steps 16.9
minutes. On a fresh clone of commit d489861, which changes only documents
after commit 702117e, ``make ci`` gave 26 passed, 0 failed, in 16.2
minutes with the package step on an idle machine.

2 Figures
=========

The sign-off figures equal run 25's (Run 25: placement seeds on tracks,
section 3), since the layouts are the same files: the top's setup slack at
the slow corner 0.139 ns, its hold slack at the fast corner 0.101 ns, its
``power_mw`` 99.510 and ``workload_energy_nj`` 40,134.9, the lane's 0.133
ns, 0.079 ns, 21.458 mW and 8,654.6 nJ.

``make wait-power``, ``make energy-windows`` and ``make energy-model`` ran
on run 25's build, whose layouts are these. The block waits at 12.99 mW,
and one re-acquisition at the live rate takes 79,913 nJ (run 24: 79,913
nJ)::

    P_wait, block                                      12.987 mW
    search of four hypotheses                         47779.4
    re-acquisition                                    79913.3

3 Misses and not checked
========================

``make check-antenna-strict`` passed, since it fails only at the kit's
ratio of 200, but release 1.1's target of 10 % in hand (180) is missed at
the top: its worst gate reads 195.7 on Metal5, and eight gate shapes stand
over 180, all on Metal5, at (2,607 to 2,611, 1,255 to 1,262) um and
(1,236 to 1,239, 1,089 to 1,096) um. The lane's worst gate in the same
GDS reads 169.8 on Metal4. Each flagged gate shape lies in one of four
``sg13g2_a22oi_1`` cells, each of which has an input on a net of 0.50 to
1.05 mm with no antenna diode (``net6795``, ``net1582`` and ``net1468`` in
the east part, ``net1216`` and ``net8461`` in the hub), read from the final
database. Run 21's top read 194.8, so the target has been missed since the
gating; it was not seen until this run's figures were read against the
target table, and no change was made for it.


The energy figures were not made again on this build, whose layouts equal
run 25's by their DEF and GDS files. No release 1.2 tag was set, since the
top's release run fails.
