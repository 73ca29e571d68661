======================================
Run 01: first placement of both levels
======================================

Both levels were synthesized from the RTL as it stood before the search
lane and the top's control units were first committed, then floorplanned,
swapped to scan flops and placed by the flow in ``flow/`` at the slow
corner with the flow SDC and ideal clocks. No clock tree, routing or
extraction was run, so the slack below is a placement estimate.

1 Result
========

The placed figures of both levels are listed in the following table.

==============  =========================  ==========  ==========  =======  ======  ========  ============
Level           Outline (um)               Cells       Cell area   WNS      TNS     Hold      Worst band
==============  =========================  ==========  ==========  =======  ======  ========  ============
search_lane     1454.88 x 922.32           31,776      411,878     +0.380   0       -0.036    80.0 %
picabo_acq      2953.44 x 2404.08          37,259      709,392     +0.009   0       -0.076    77.0 %
==============  =========================  ==========  ==========  =======  ======  ========  ============

Areas are in um2 and times in ns. Hold is not repaired before the clock
tree. The lane started at 65.6 % utilization.

2 Findings
==========

An earlier top placement with the planned spine of 521.64 um and no
early SRAM clock missed by 0.420 ns on the path from a bank output to the
crossbar register, and its west band reached 81.5 %. The placement now
models the planned SRAM clock advance as a 0.3 ns negative latency on
the SRAM clock pins, and the spine was raised to 551.88 um. That made
the die 7.100 mm2, over the specification's 7 mm2. The cause is the top's
register count (6,787 flip-flops against a plan of about 28,000 cells),
of which 2,759 hold a double copy of the hypothesis list. The list is
reduced to one copy in a later run.

The lane's bands sit near 80 % local density, against the plan's 75 %.
The 20 um pin-edge keep-outs take 70,500 um2 of the area that counts as
free in the 66 % figure, and timing-driven placement adds about 5 % of
cell area, so the average placeable density is about 78 % before any
band is considered. Meeting 75 % needs about 62 % starting utilization
or smaller keep-outs. This stands as an open item.

3 Not run
=========

Clock tree, routing, extraction, IR drop and sign-off were not run.
