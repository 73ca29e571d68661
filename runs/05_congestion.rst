=====================================
Run 05: global-route overflow
=====================================

Both levels were rebuilt by ``make route`` on six threads from commit 3dbc44f
and compared with the layouts of commit 6568c37. Overflow is the total of the
router's final congestion table. The maps below were drawn by
``scripts/congestion_map.py`` from the congestion report of each global route
(``make congestion-maps``), with horizontal overflow in red and vertical in
blue.

1 Lane
======

The lane overflowed on TopMetal1 (194 of 336), in short vertical runs along
the edges of all five memories. Over a memory, TopMetal1 is the only vertical
layer. A 7.2 um gcell holds two of its 3.28 um tracks, and the 0.15 held back
rounded one of them away, so the layer had 22,017 tracks in all. With nothing
held back it has 36,285, and TopMetal1 no longer overflows.

.. image:: ../doc/images/search_lane_congestion_6568c37.png
.. image:: ../doc/images/search_lane_congestion.png

The 31 that remain lie at the mouths of the channel between ``u_wm2`` and
``u_wm3``, beside the top right corner of ``u_acc``, and in single gcells of
the port band::

    [INFO GRT-9010] 29 gcell edges exceed the adjusted capacity by 31 tracks; all have free tracks.

Partial placement blockages of 30% over both channel mouths were tried and
left 33, so they were not kept. The lane's cells fill 87% of the free area,
and the datapath band has no room for the cells that a keep-out displaces.

2 Top
=====

The top overflowed along the corridors between the banks, mostly on Metal3
and Metal5, and worst where the right corridor opens into the hub. Net
crossings of the cut at x = 1750 um were traced to their registers. The read
crossbar's return registers (``rd_data``) of all four lanes stood in the right
corridor and the east end, beside the grant pipeline and the arbiter, and
their multiplexers with them. Every return word crossed the right corridor to
the lane ports in the hub, and the left banks' read data crossed it to reach
the multiplexers.

.. image:: ../doc/images/picabo_acq_congestion_6568c37.png
.. image:: ../doc/images/picabo_acq_congestion.png

Two changes were made. During global placement, boxes in the hub hold each
lane's 65 return registers beside its ``rd_data`` pins and the 24 grant
registers in the middle. The corridors carry all of the spine's Metal3, since
the banks block Metal2 to Metal4, and Metal2 and Metal3 now hold back 0.3 in
place of 0.65 and 0.5, which had left five and eight tracks a gcell.
TopMetal1 and TopMetal2 hold back nothing, as in the lane. Global routes of
the placed layouts without timing gave the share of each change.

==========================  =========  =========
Global route, no timing     Overflow   Of it on Metal3
==========================  =========  =========
6568c37, old shares         1,467      964
6568c37, new shares         531        232
Boxes, old shares           3,597      2,312
Boxes, new shares           44         21
==========================  =========  =========

Neither change alone was enough. Partial blockages of 30% at the corridor
mouths were tried on top of both and raised the overflow to 104, so they were
not kept.

3 Results
=========

The figures of both runs are given in the following table. Slack is on
extracted wires at the slow corner.

============================  ===========  ===========  ===========  ===========
Figure                        Lane before  Lane after   Top before   Top after
============================  ===========  ===========  ===========  ===========
Overflow, Metal2              39           2            333          1
Overflow, Metal3              34           6            2,198        19
Overflow, Metal4              37           16           174          10
Overflow, Metal5              32           7            779          9
Overflow, TopMetal1           194          0            142          0
Overflow, TopMetal2           -            -            5            0
Overflow, total               336          31           3,631        39
Setup WNS                     -0.105 ns    -0.080 ns    +0.155 ns    +0.066 ns
Hold, worst                   +0.069 ns    +0.075 ns    +0.074 ns    +0.023 ns
Router violations             0            0            0            0
============================  ===========  ===========  ===========  ===========

Neither level reached zero overflow, so the project's rule for detailed
routing is still not met. Both were routed to check violations and timing.
At the top, setup lost 0.089 ns on the AES round of the code generator
(``u_code_gen.state[105]`` to ``state[49]``), and hold lost 0.051 ns on
``scan_in[2]`` into ``u_code_gen``. Both still pass ``make check-route``, and
``make check-floorplan`` passes. Sign-off was not run on these layouts.
