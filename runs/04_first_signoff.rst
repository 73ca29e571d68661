=====================================
Run 04: first sign-off of both levels
=====================================

Both levels were built to GDS by ``make route gds views`` on six threads and
signed off whole by ``signoff run``, the lane first. The lane was signed off
twice, once on the layout of commit f73f0b5 and once on that of commit
69cb94a. The top was signed off on the layout of commit 69cb94a and again
after the fixes of section 3.

1 Lane
======

The first run failed on setup, slew, DRC and its missing record::

    fail setup/func/slow_1p08V_125C: -1.5861 ns, u_fft_engine.u_twiddle_rom.wr[1]$_DFF_P_/Q
         to u_fft_engine.u_butterfly_1.raw_im[10]$_DFF_P_/D; 168 of 4343 endpoints miss
    fail slew/func/slow_1p08V_125C: 2 pins over; worst _40567_/B 2.687 ns (at most 2.507)
    fail rule/NW.b1: 4 of '5.1.NW.b1 : Min. PWell width between NWell regions ...' at (785.50, 192.48)

The flow had reported +0.502 ns for the same layout. With two corners loaded,
its extraction had annotated neither corner for the timer (32,489 drivers
without parasitics), so every slack after routing was read on bare wires. The
flow now writes the extraction and reads it back for each corner. On the real
figures the lane missed by 1.42 ns on the butterfly multipliers, fed by the
twiddle registers and the ``w_from_x`` select, which each drove the
multipliers of both butterflies. A single gate of a multiplier placed below
``u_wm1`` drove 209 fF across the memory with a slew of 2.68 ns.

Three changes followed. Each butterfly got its own twiddle table and select
register (commit c6564ea). The repair on extracted wires now buffers every
driver whose slew passes 1 ns, and then repairs antennas. Rows keep 1.92 um
above and below a memory, which cleared NW.b1 at the corner of ``u_acc``.

The second run passed every check but slack, with the following figures.

==============================  ===================  ===================
Figure                          First run            Second run
==============================  ===================  ===================
Setup, func, slow               -1.586 ns            -0.112 ns
Endpoints missing setup         168                  2
Hold, worst                     +0.083 ns            +0.038 ns
Slew over the limit             2 pins               none
DRC markers                     4 (NW.b1)            none
LVS                             passed               passed
IR drop, VDD and VSS            0.027 %, 0.038 %     0.033 %, 0.035 %
Coverage, lines                 99.40 %              99.40 %
Mutants, all and control        28/30, 15/20         28/30, 15/20
Cell area                       419,177 um2          405,540 um2
==============================  ===================  ===================

The remaining miss runs from ``twiddle_index`` through the twiddle table to
its output registers. A trial that folded the table index a stage earlier
(a second table module taking the folded index) cleared that path but left
the lane at -0.110 ns on the multiplier of butterfly 0, from ``x_delay_3``,
so it was not kept. The multiplier stage has no margin at the slow corner
with the wires of this floorplan, and the lane needs a pipeline register in
it. The miss stands in ``signoff/pending``.

2 Top
=====

The top's run on the layout of commit 69cb94a passed 26 checks and failed
four::

    fail reset/rst_n: rst_n reaches u_lane0.rst_n, which is no flip-flop, ...
    fail min_period/func/slow_1p08V_125C: -0.11303 ns, u_lane0/clk; 4 of 4 endpoints miss
    fail rule/NW.b1: 104 of '5.1.NW.b1 ...' at (2501.45, 1455.30), (1716.12, 1432.62) ...
    fail search_lane: build/signoff/search_lane/report.json says FAIL, but changed since ...

The reset check cannot see into the lanes, which synchronize ``rst_n`` each
in its own ``reset_sync``. A crossing entry of scheme ``other`` now names the
four lane pins, with that reason. The minimum period at the lane clock pins
is the lane's own setup miss, as its timing view carries it. The NW.b1
markers lay where rows ended 1.92 um beside a bank; the top's rows now keep
2.88 um there, as the lane's do. The level check failed because the lane's
report was a failing one and the RTL of the lane changed during the top's
run (the trial of section 1). IR drop was 0.032 % on VDD and 0.034 % on VSS,
fed over all 234 TopMetal2 pin shapes.

The second run, on the layout of commit 0a01b78, passed crossings and failed
on four NW.b1 markers at the outer bank corners, where a bank flush with the
spine's edge met the lane's ``u_acc`` across it, and on 8 ps of setup from
``scan_in[19]`` into ``u_lane3/scan_in[3]`` in functional mode, a path that
the flow had timed from the clock edge. The banks now stand 3.78 um inside
the spine, and the flow gives the chain inputs their functional budget. With
the banks moved, the code generator's AES round missed by 0.063 ns on
extracted wires; repair before routing now aims 0.1 ns past zero at the top,
which gave +0.155 ns.

The third run, on commit 8e276e3, was stopped after its timing checks, which
found the net from ``u_bank3``'s ``A_DOUT[6]`` at 73.4 fF against the
memory's 64 fF limit. The top's repair on extracted wires now also buffers
drivers over their load limit. The lane's GDS was then found to differ from
the one its sign-off had read in its time stamps alone, which fails the top's
level check, so the GDS is now streamed without them and the lane was signed
off again before the last run of the top.

3 Last run
==========

Run 06 signed off both levels on the layouts of commit 73e8690. The lane
passed 27 checks and left slack open, at -0.112 ns on the table lookup. The
top passed 28 checks, DRC among them, with +0.081 ns of setup and +0.077 ns
of hold on its own paths, and failed only on the minimum period at the lane
clock pins (-0.113 ns), the lane's own miss as its view carries it; its level
check stayed open while the lane is open. That item now stands in
``signoff/pending`` as well, and a run of the top on the same layout with
that row ended SIGNOFF OPEN, with slack and the level check open and 28
checks passed. The lane's run ended SIGNOFF OPEN with slack open. The grid's current density, checked by
``make check-current`` on both runs' extractions, is at most 13 % of the
technology LEF's limit (Metal1 rails of the top at 11 %, of the lane at 13 %).

4 Not checked
=============

Both IR-drop figures assume ideal supplies on every strap of the top layer,
so they show little of the grid; no bump or pad plan was given as sources.
The kit's extra DRC rules and its density rules were not run. The lanes and
SRAMs are black boxes in the top's DRC and LVS, taken from the lane's own
passing run.
