====================================
Supply feed points of both levels
====================================

The static IR drop of both levels was analysed again on the layouts of
sign-off run 06, with the supplies fed where they come in. Each level ran
``signoff run signoff/LEVEL.toml -j 2 --only grid,ir`` into a folder of its
own. No layout was run and no grid was changed.

1 Cause and change
==================

Until now the sign-off fed every top-layer pin shape as an ideal supply, so
each TopMetal2 strap of the top and each TopMetal1 strap of the lane was held
at the supply along its whole length. Both levels read about 0.03 %, which
says little about the grid.

The top is now fed at both ends of each TopMetal2 strap on the die edge,
where the chip's core ring joins it (156 points a rail). The lane is fed at
the 810 TopVia2 vias a rail by which the top joins its TopMetal1 pins. All
four instances have that many, and the lane's configuration takes those of
``u_lane0``. ``scripts/feed_points.py`` writes both lists from the top's
routed DEF. The lane was also run with the points of ``u_lane1``,
``u_lane2`` and ``u_lane3`` (``-D feed=FILE``).

2 Results
=========

The sign-off reported the following lines for the top::

    PASS  ir           2 of 2 items passed, 227 s
          note: static, with ideal supplies: VDD at the 156 points of power.sources; ...
    drop/VDD: 0.10075 % (at most 1.5), 1.21 mV at load_slew7768 (2043.43, 1122.38)
    drop/VSS: 0.1065 % (at most 1.5), 1.28 mV at u_result_writer.lane_peak[24]$_DFFE_PP0P_ (1699.14, 1088.94)

The drops before and after the change are compared in the following table.

=====  =====  ===================  ===================
Level  Rail   All pin shapes fed   Feed points
=====  =====  ===================  ===================
Top    VDD    0.0298 % (0.357 mV)  0.1008 % (1.21 mV)
Top    VSS    0.0318 % (0.381 mV)  0.1065 % (1.28 mV)
Lane   VDD    0.0325 % (0.390 mV)  0.0326 % (0.391 mV)
Lane   VSS    0.0345 % (0.414 mV)  0.0346 % (0.415 mV)
=====  =====  ===================  ===================

The top's worst drop lies in the spine between the lane rows, far from the
die edge. The lane hardly changes, because its 810 points a rail lie
over every strap crossing, and its drop is in the Metal1 rails and the via
stacks below TopMetal1. Fed as ``u_lane2`` and ``u_lane3`` it read 0.0325 %
on VDD, and as ``u_lane1`` the same as ``u_lane0``. VSS read 0.0346 % in all
four.

``make check-ir-sum`` added the top's worst drop at each instance's feed
points to the lane's own, with the results in the following table.

=========  ===========  ===========  ==========  =========
Instance   Top, VDD     Sum, VDD     Top, VSS    Sum, VSS
=========  ===========  ===========  ==========  =========
u_lane0    0.0639 %     0.0965 %     0.0557 %    0.0903 %
u_lane1    0.0643 %     0.0968 %     0.0563 %    0.0908 %
u_lane2    0.0641 %     0.0967 %     0.0557 %    0.0903 %
u_lane3    0.0644 %     0.0970 %     0.0563 %    0.0909 %
=========  ===========  ===========  ==========  =========

Every sum is far inside the 3 % budget. The top's figure at each instance is
the larger of a bound from the segment currents and the solver's own row for
the instance, which agreed within 0.0004 %. The check failed, as it must, on
six altered copies of the outputs (a lane cell 50 mV low, the top's currents
a thousand times over, a lane instance's row 40 mV low, a garbled line, an
empty file and a missing file), and with ``--limit 0.0001``.

``make check-current`` on the new extractions passed on both levels. The
worst layer is the top's Metal1 at 15.6 % of its limit (the lane's at
13.2 %). TopMetal2 reaches 3.5 % next to its feed points at the die edge,
and TopMetal1 4.1 % at the edge of ``u_lane3``.

3 Not checked
=============

The core ring, the pads and the package are not modelled: each strap end is
an ideal supply. The drop is static, at the workload's average power, and no
dynamic drop was analysed. The sum check takes the lane's figure from one
run for every instance, fed as ``u_lane0``. The full sign-off was not run
again, since only the IR feed changed.
