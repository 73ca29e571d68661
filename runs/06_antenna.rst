=======================================
Run 06: antenna ratios of the top's GDS
=======================================

The assembled top was checked against the kit's antenna rules with diodes
counted only where they are joined at or below the checked layer. Both
levels were built by ``make route gds views`` on six threads at commit
6568c37. The top's GDS was byte for byte the one already built, with the
figures of run 06 in the run table. A trial of the top without the
diodes at the lane pins (run a1) was built the same way.

1 Check
=======

``make check-antenna-strict`` writes a copy of the kit's ``antenna.drc`` into
the build folder at run time, runs it in KLayout on the top's GDS, and reads
its report. The kit's deck treats a gate as protected once any diffusion
joins its net, through whatever metal, and then holds it to a ratio of
20,000. Every driver is such a diffusion, so the deck passes a wire that
reaches its driver only through a higher metal. The copy counts a layer's
area only while no diffusion is joined by that layer or below, and holds every
gate to the limits without a diode (200 for the cumulative metal ratio, 20
for vias). No allowance over 200 is taken, since the layout passes without
one. Gates from 75 % of a limit up are listed and do not fail.

The check fails on any marker at or over a limit, on a deck that stops or
cannot find its cell, on a missing or cut report, and on a kit deck whose
text no longer matches one of the edits. It first runs on the small layouts
of ``tests/cases/make_antenna_cases.py``, listed in the following table,
each a 0.2 um2 gate with a Metal2 wire.

==================  ============  ==========================================
Case                Ratio         Verdict
==================  ============  ==========================================
good_short          51            pass
good_below_limit    190           pass, listed
bad_over_limit      210           fail
bad_long            251           fail
good_diode_metal1   251, diode    pass
bad_diode_metal3    251, diode    fail (the kit's deck passes it)
bad_no_cell         51            fail, the deck cannot find its cell
==================  ============  ==========================================

A report cut after 2,000 bytes fails as well. The deck ran 20 to 24 minutes
on one thread for the top (3.7 GB), and 7.5 minutes for the lane alone.
``make check-antenna-strict`` took 20 minutes in all. It is part of
``make signoff`` and not of CI.

2 Current layout
================

No gate reached a limit, in the top or in the lanes. The nearest are
ordinary top-level nets whose driver joins above the layer of their longest
wire::

    near Ant.b_Metal4    ratio   197.9 of   200  in picabo_acq, gate (1446.360, 1085.390)-(1446.490, 1086.510)
    near Ant.b_Metal5    ratio   193.8 of   200  in picabo_acq, gate (1329.120, 1274.460)-(1329.250, 1275.580)
    near Ant.b_Metal3    ratio   193.4 of   200  in picabo_acq, gate (1910.800, 1125.110)-(1910.930, 1125.850)
    check_antenna_strict: PASS, 0 gate shapes at or over a limit, 224 from 75% of it, in
        build/picabo_acq/antenna/picabo_acq.lyrdb

The worst is input D of ``_31868_`` (net ``_07601_``), with 196 of its ratio
on Metal4. The router's own check reads 197.4 on the same pin, so the two
agree, and its repair on global routes (at a margin of 10 %) does not keep
the detailed wires below 180. None of the nearest nets crosses a lane edge.

3 Lane pins without diodes
==========================

The top places an ``sg13g2_antennanp`` at each lane input and at each gate
that a lane output drives (854 cells). Run a1 left them out to see what they
protect. The router then found 327 antenna violations on global routes
against 129, and repaired them with 102 diodes against 14, because the
lane's abstract carries antenna areas for each pin (``ANTENNAGATEAREA``,
``ANTENNADIFFAREA`` and the partial metal areas). The lane's signal pins lie
on Metal2 (117) and Metal4 (82). The following table compares both layouts.

========================================  =================  =================
Figure                                    Run 06 layout      Run a1
========================================  =================  =================
Diodes in the top                         868                102
Router violations, antenna nets           0, 0               0, 0
Gate shapes at or over a limit            0                  0
Gates listed from 150                     107                217
Gates listed from 190                     5                  10
Worst ratio                               197.9 (Metal4)     199.7 (Metal5)
Worst net                                 ``_07601_``        ``net1379``
WNS, hold (slow, both corners)            +0.155, +0.074 ns  +0.203, +0.081 ns
========================================  =================  =================

The worst net of run a1 feeds ``load_slew7151``, a top-level buffer, again
away from the lane edges. The diodes at the lane pins were kept, and the flow
is unchanged.

4 Open points
=============

The margin to the limit is under 1 % on the current layout, so a later
layout can break the check on an ordinary net. Raising the flow's antenna
ratio margin would be the first remedy, and was not tried. The gates inside
the SRAMs are checked with the wires that the top and the lanes join to
their pins, and 17 such gates appear in the list from 150. The kit's deck on
the run a1 layout was run for comparison and found no marker. The check
judges the rules of the kit's deck only, and the side-area ratios that the
router also reports are not part of them.
