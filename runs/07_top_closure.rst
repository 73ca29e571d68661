=====================================
Run 07: top overflow and round timing
=====================================

The top was placed and globally routed on six threads from commit ad3dfa5,
against the lane views of run 05, with three placement changes tried one
after another. None reached zero overflow, so none was routed in detail and
the flow is unchanged. Overflow is the total of the global router's final
congestion table, and slack is the router's own figure after repair on
global routes, at the slow corner.

1 Cause of the remaining overflow
=================================

Most of the overflow of 39 in run 05 lies in three columns of gcells across
the corridors, all horizontal: at the right corridor mouth (x = 1720 to
1780 um), 110 um inside the left corridor (x = 1100 to 1140 um) and near the
east end of the right corridor (x = 2420 to 2450 um). The pins of about 830
nets lie on both sides of each column, more than the corridor's Metal3 and
Metal5 tracks carry.

Two groups of cells were traced as the source of the crossings.

* The read crossbar's return multiplexers. Every ``bank_data`` register
  also drives the snapshot FFT (``fft_rdata``) in the east end, so its net
  runs through the right corridor anyway, and the placer put about 110 of
  the 240 return gates of each lane along it. Each lane's partial words then
  crossed the right corridor mouth back to the return registers in the hub.
* The code generator's AES round. Its state and round key registers stood
  in the west end and the left corridor, while about 40% of its S-box logic
  (38,000 of 87,000 um2) stood in the hub. The worst path of run 05 runs from
  ``u_code_gen.state[105]`` at x = 405 um to the hub at x = 1290 um and back
  to ``state[49]`` at x = 447 um. Before the return boxes (the layout of
  commit 73e8690) the same logic stood mostly in the hub and the left
  corridor. The boxes took room in the hub and pushed the registers west,
  and the column in the left corridor is this traffic.

2 Trials
========

The trials are listed in the following table. Each kept the return and
grant boxes of run 05.

=====  ============================================================  ========  ===========
Trial  Change                                                        Overflow  WNS at 5_1
=====  ============================================================  ========  ===========
05     Run 05, for reference                                         39        +0.337 ns
T1     Return gates in the return boxes, boxes 83.16 um deep,        1,414     -0.192 ns
       AES registers in a box at the west edge of the hub
T2     As T1, with the AES box 164 x 166 um west of the grant box    2,008     +0.133 ns
T3     Return gates in the return boxes only                         1,286     +0.531 ns
=====  ============================================================  ========  ===========

Holding the return gates in the boxes worked as intended. In T3 all 987
gates stood in the hub and the right corridor mouth was clear. The round's
slack at global route rose by 0.19 ns. The right corridor, however, then
overflowed along its whole length (Metal3 552, Metal5 549), with about the
same number of nets across each cut as in run 05. Most nets in its
overflowed gcells join unnamed gates, and what changed there was not found.

An AES box in the hub moved the S-boxes out of the hub, but the round also
reads the key slots (``g_slot``, 512 registers) and lane state (``g_lane``,
288 registers) in the west end. That traffic then crossed the east end of
the left corridor, which overflowed in both T1 and T2. The round needs about
105,000 um2, so the corridors cannot hold it, and only the west end or the
hub has room in both directions.

3 Open items
============

Top overflow remains at 39 (run 05), and setup and hold slack remain at
+0.066 ns and +0.023 ns. The next steps are:

* to find what overflows the right corridor once the return gates are in
  the hub, before T3 is taken further;
* to place the AES round together with its key slots, either all in the
  west end or with the key slots moved to the hub, rather than the round
  registers alone;
* to repair hold after routing whenever it is under the margin, not only
  when it is negative, since detailed routing took 0.077 ns from it in run 05
  (+0.100 ns on global routes to +0.023 ns extracted).

No trial was routed in detail, and neither ``make check-route`` nor
``make check-floorplan`` was run on them.

4 Code generator held west of the hub
=====================================

The top was placed and globally routed again on six threads, against the
lane views of commit c56886e and, to check that the result does not depend
on one placement, against the lane views of run 05. Every gate was given the
unit of most of its neighbours, starting from the registers, whose names keep
their module, and the nets that cross each corridor were counted by unit. At
commit c56886e (overflow 938) the code generator's nets were the largest
share of the left corridor and the second of the right one, as the following
counts of the placed layout show. A net is counted where it has pins in the
spine on both sides of the cut.

===============  ==================  ======================  ======================
Cut              Nets across         Driven by code gen      Driven by crossbar
===============  ==================  ======================  ======================
x = 1135 um      702                 349                     106
x = 1900 um      737                 191                     311
x = 2430 um      666                 104                     260
===============  ==================  ======================  ======================

The code generator (about 247,000 um2, 42% of the top's logic) stood in every
band of the spine, with 28,600 um2 in the right corridor and 9,200 um2 in the
east end, because the sequencer held 72,000 um2 of the west end. The read
crossbar's nets across the right corridor are mostly the banks' read data,
which every lane port and the snapshot FFT need, and they were left alone.

During global placement the code generator and the command parser were first
held to the west end, the left corridor and a strip of the hub 100.8 um wide
(commit 112c9e7). The right corridor cleared and the overflow fell to 121,
all of it in the last 250 um of the left corridor and at its mouths. The
banks block Metal2 to Metal4, so a net with a pin in a corridor can leave it
only on the corridor's own Metal3 and Metal5 or on TopMetal1, and the code
generator's cells there tied about 290 of its nets to those tracks. Since
commit ed1a8e7 the left corridor is left out of the region, and the strip is
252 um wide, around the grant box. The nets between the west end and the hub
now take the Metal5 over the banks.

The results are given in the following table. Overflow is from the first
global route, and the figure after repair on global routes is in brackets.

==========================  =============  =============  =============  =============
Figure at 5_1_grt           c56886e        112c9e7        ed1a8e7        ed1a8e7,
                                                                         run 05 views
==========================  =============  =============  =============  =============
Overflow, Metal2            35             4              2              2
Overflow, Metal3            419            28             1              0
Overflow, Metal4            114            66             15             15
Overflow, Metal5            370            23             2              1
Overflow, total             938 (943)      121 (112)      20 (27)        18 (22)
Overflow, run 05 views      -              146 (153)      18 (22)        -
WNS                         +0.305 ns      +0.317 ns      +0.464 ns      +0.511 ns
Hold, worst                 +0.099 ns      +0.098 ns      +0.100 ns      +0.100 ns
Cell area                   627,051 um2    621,194 um2    616,689 um2    617,761 um2
==========================  =============  =============  =============  =============

What remains is single tracks over the limit, most of them on Metal4 in the
middle of the hub (x = 1537 to 1645 um), where the read crossbar's return
logic of all four lanes now stands beside the strip, and at the hub end of
the left corridor::

    [INFO GRT-9010] 18 gcell edges exceed the adjusted capacity by 20 tracks; all have free tracks.

The variants in the following table were tried on the current lane views and
not kept.

============================================================  ===========  =============
Change                                                        Overflow     Note
============================================================  ===========  =============
Region with the corridor, hub strip 151.2 um                  260
Region with the corridor, output stage in its own hub strip   256          all crossed
                                                                           at the mouth
Region with half the corridor, hub strip 151.2 um             132
As the last, global route without timing priority             142
Region without the corridor, strip 201.6 um                   28           west 76.8%
As ed1a8e7, strip overlapping the grant box                   16           16 on run 05
                                                                           views
As ed1a8e7, command parser free, strip 201.6 um               16           28 (66) on
                                                                           run 05 views
As the last, placement density 0.62                           25 (31)
As ed1a8e7, return gates in return boxes 225 um wide          14 (27)      64 gates a lane
As ed1a8e7, strip in the bank rows only, 302.4 um             70           west 77.6%
============================================================  ===========  =============

The antenna diodes at the lane pins (1,054, placed before the first global
route) cost more than expected. On the placement of the half-corridor
variant, global routes without timing priority gave 142 with them and 27
without, and 143 and 101 on the placement of commit 112c9e7 with the lane
views of run 05. Legalizing them first changed nothing. This
was not traced further.

Neither run was routed in detail, since neither reached zero overflow, and
``make check-route`` was not run. ``make check-floorplan`` passes on the
placement of commit ed1a8e7 (worst band 71.1%, west end).
