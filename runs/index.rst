====
Runs
====

Each layout run that decided something is listed in the following table, with
the last stage that it reached. Rows of the form ``04 search_lane 6_final ...``
are printed by ``scripts/run_table.py`` from a run's logs. Slack is at the slow
corner, hold over the slow and fast corners, overflow is the global router's
total, DRC is the router's count after its ECO and fill, and area is the
standard-cell area in um2. A dash marks a figure the run did not reach.

===  ===========  ==========  ========  =========  =========  ========  =====  ========  ======================================
Run  Level        Stage       WNS (ns)  TNS (ns)   Hold (ns)  Overflow  DRC    Area      Record
===  ===========  ==========  ========  =========  =========  ========  =====  ========  ======================================
01   search_lane  3_place     +0.380    0          -0.036     -         -      411,878   record 01
01   picabo_acq   3_place     +0.009    0          -0.076     -         -      709,392   record 01
r1   search_lane  route       -0.407    -9.171     +0.101     3,164     12     422,612   record 03, slack at global route
E7   search_lane  route       -1.475    -53.194    +0.017     1,279     0      427,300   record 03, slack at global route
F1   search_lane  route       -0.993    -59.689    +0.009     697       0      424,542   record 03, slack at global route
r2   search_lane  6_final     +0.502    0          +0.049     352       0      419,177   record 04, wires not annotated
r2   picabo_acq   6_final     +0.431    0          +0.061     1,308     0      632,641   record 04, wires not annotated
04   search_lane  6_final     -0.105    -0.192     +0.069     336       0      405,540   record 04, commit 69cb94a
04   picabo_acq   6_final     +0.351    0          +0.072     1,989     0      628,960   record 04, commit 69cb94a
05   picabo_acq   6_final     +0.155    0          +0.074     3,631     0      621,993   record 04, commit 8e276e3
06   search_lane  6_final     -0.105    -0.192     +0.069     336       0      405,540   record 04, commit 73e8690
06   picabo_acq   6_final     +0.155    0          +0.074     3,631     0      622,007   record 04, commit 73e8690
07   search_lane  6_final     -0.080    -0.190     +0.075     31        0      405,107   record 05, commit 3dbc44f
07   picabo_acq   6_final     +0.066    0          +0.023     39        0      637,469   record 05, commit 3dbc44f
T1   picabo_acq   5_1_grt     -0.192    -0.351     +0.100     1,414     -      -         record 07, not kept
T2   picabo_acq   5_1_grt     +0.133    0          +0.100     2,008     -      -         record 07, not kept
T3   picabo_acq   5_1_grt     +0.531    0          +0.100     1,286     -      630,756   record 07, not kept
a1   picabo_acq   6_final     +0.203    0          +0.081     3,803     0      622,486   record 06, no diodes at the lane pins
08   search_lane  6_final     +0.185    0          +0.072     3         0      416,613   record 08, commit c56886e
08   picabo_acq   6_final     +0.257    0          +0.078     938       0      631,741   record 08, commit c56886e
U1   picabo_acq   5_1_grt     +0.317    0          +0.098     121       -      621,194   record 07, commit 112c9e7
U2   picabo_acq   5_1_grt     +0.249    0          +0.100     146       -      621,015   record 07, run 05 lane views
U3   picabo_acq   5_1_grt     +0.464    0          +0.100     20        -      616,689   record 07, commit ed1a8e7
U4   picabo_acq   5_1_grt     +0.511    0          +0.100     18        -      617,761   record 07, ed1a8e7, run 05 lane views
11   search_lane  6_final     +0.185    0          +0.072     3         0      416,613   record 11, commit 808559f
11   picabo_acq   6_final     +0.567    0          +0.096     22        0      621,530   record 11, commit 808559f
12   search_lane  6_final     +0.185    0          +0.072     3         0      416,613   record 12, commit 3db0930
12   picabo_acq   6_final     +0.567    0          +0.096     22        0      621,530   record 12, commit 3db0930
V1   picabo_acq   5_1_grt     +0.369    0          +0.100     15        -      613,066   record 12, not kept
V2   picabo_acq   5_1_grt     +0.496    0          +0.100     13        -      617,693   record 12, not kept
V3   picabo_acq   5_1_grt     +0.460    0          +0.100     9         -      611,088   record 12, not kept
V4   search_lane  5_1_grt     +0.398    0          +0.101     3         -      412,771   record 12, not kept
V5   picabo_acq   5_1_grt     +0.326    0          +0.100     3         -      613,489   record 12, not kept
V6   search_lane  6_final     +0.135    0          +0.096     1         0      414,814   record 12, not kept
V7   picabo_acq   5_1_grt     +0.360    0          +0.100     8         -      614,183   record 12, not kept
V8   picabo_acq   6_final     +0.168    0          +0.079     4         0      619,037   record 12, not kept
V9   picabo_acq   6_final     +0.451    0          +0.069     5         0      622,290   record 12, not kept
V10  picabo_acq   6_final     +0.311    0          +0.090     2         0      615,989   record 12, not kept
V11  picabo_acq   6_final     +0.237    0          +0.100     0         0      629,111   record 12, commit b9bb850, taken back
V12  picabo_acq   5_1_grt     +0.433    0          +0.100     1         -      615,807   record 12, not kept
V13  search_lane  5_1_grt     +0.257    0          +0.101     10        -      410,298   record 12, not kept
14   search_lane  6_final     +0.185    0          +0.072     3         0      416,613   record 14, commit 471e5eb, release 1.0
14   picabo_acq   6_final     +0.567    0          +0.096     22        0      621,530   record 14, commit 471e5eb, release 1.0
W8   picabo_acq   5_1_grt     +0.406    0          +0.100     0         -      617,763   record 15, not kept
L5   search_lane  5_1_grt     +0.483    0          +0.100     0         -      -         record 15, four threads
15   search_lane  6_final     +0.126    0          +0.076     0         0      415,659   record 15, commit b37372e
15   picabo_acq   6_final     +0.154    0          +0.089     0         0      632,373   record 15, commit b37372e
16   search_lane  6_final     +0.126    0          +0.076     0         0      415,659   record 16, commit 936325d, release 1.1
16   picabo_acq   6_final     +0.154    0          +0.089     0         0      632,373   record 16, commit 936325d, release 1.1
X1   picabo_acq   5_1_grt     -0.277    -1.745     +0.079     1         -      633,567   record 17, not kept
X2   picabo_acq   5_1_grt     -0.277    -1.745     +0.079     1         -      633,567   record 17, not kept
17   search_lane  6_final     +0.126    0          +0.076     0         0      415,659   record 17, commit dec47f3
17   picabo_acq   6_final     +0.330    0          +0.069     0         0      640,612   record 17, commit dec47f3
18   search_lane  6_final     +0.126    0          +0.076     0         0      415,659   record 18, commit fdc69ac, release 1.1
18   picabo_acq   6_final     +0.330    0          +0.069     0         0      640,612   record 18, commit fdc69ac, release 1.1
20   search_lane  6_final     +0.129    0          +0.077     0         0      423,073   record 20, commit cb6871a
20   picabo_acq   6_final     +0.145    0          +0.080     0         0      636,390   record 20, commit cb6871a, open
21   search_lane  6_final     +0.129    0          +0.077     0         0      423,073   record 21, commit 3559480, candidate
21   picabo_acq   6_final     +0.145    0          +0.080     0         0      636,390   record 21, commit 3559480, open
Y1   picabo_acq   5_1_grt     -0.166    -2.016     +0.080     1         -      637,600   record 22, not kept
Y2   picabo_acq   5_1_grt     -0.256    -1.011     +0.100     0         -      634,351   record 22, not kept
Y3   picabo_acq   5_1_grt     -0.092    -0.254     +0.100     1         -      640,966   record 22, not kept
Y4   picabo_acq   5_1_grt     -0.073    -0.481     +0.100     4         -      635,450   record 22, not kept
Y5   picabo_acq   5_1_grt     -0.002    -0.002     +0.100     0         -      629,657   record 22, not kept
Y6   picabo_acq   5_1_grt     +0.009    0          +0.100     1         -      626,454   record 22, not kept
Y7   picabo_acq   5_1_grt     +0.004    0          +0.100     0         -      628,597   record 22, not kept
Y8   picabo_acq   5_1_grt     -0.026    -0.145     +0.101     0         -      630,186   record 22, not kept
Y9   picabo_acq   6_final     -0.049    -0.118     +0.110     0         0      639,523   record 22, step e, not kept
Y10  search_lane  6_final     +0.129    0          +0.077     0         0      423,073   record 22, step f
Y10  picabo_acq   6_final     +0.107    0          +0.102     0         0      638,535   record 22, step f, commit 69d0d35
24   search_lane  6_final     +0.129    0          +0.077     0         0      423,073   record 24, commit 69d0d35, candidate
24   picabo_acq   6_final     +0.107    0          +0.102     0         0      638,535   record 24, commit 69d0d35, open
25   search_lane  6_final     +0.129    0          +0.077     0         0      423,073   record 25, commit 94e3df3
25   picabo_acq   6_final     +0.111    0          +0.102     0         0      638,538   record 25, commit 94e3df3
26   search_lane  6_final     +0.129    0          +0.077     0         0      423,073   record 26, commit 702117e, candidate
26   picabo_acq   6_final     +0.111    0          +0.102     0         0      638,538   record 26, commit 702117e, open
27   search_lane  6_final     +0.129    0          +0.077     0         0      423,073   record 27, commit 89c9bbe, candidate
27   picabo_acq   6_final     -0.014    -0.014     +0.092     0         0      645,364   record 27, commit 9f03264, before the ECO
27   picabo_acq   6_final     +0.042    0          +0.092     0         0      645,413   record 27, commit 89c9bbe, candidate
28   picabo_acq   6_final     +0.049    0          +0.101     0         0      640,799   record 28, commit 358bceb, budget check failed
28   search_lane  6_final     +0.129    0          +0.077     0         0      423,073   record 28, commit 1a961bb, candidate
28   picabo_acq   6_final     +0.190    0          +0.100     0         0      637,244   record 28, commit 1a961bb, candidate
29   picabo_acq   6_final     +0.091    0          +0.103     0         0      641,966   record 29, commit 1a7bd5b, antenna target missed
29   search_lane  6_final     +0.129    0          +0.077     0         0      423,073   record 29, commit 6ba0d19, candidate
29   picabo_acq   6_final     +0.091    0          +0.103     0         0      641,971   record 29, commit 6ba0d19, candidate
===  ===========  ==========  ========  =========  =========  ========  =====  ========  ======================================

Run r2's final slack was reported with no extraction annotated for the timer,
which the flow then still allowed. Its lane missed by 1.586 ns at sign-off.

The supply feed points of both levels were analysed on the layouts of run 06
without a new layout run (Supply feed points of both levels).

The survivors of the mutant runs were settled by bench runs and proofs
without a layout run (Run 10: mutant survivors). Run 13 took up the
survivors that run 10 left, again without a layout run (Run 13: mutants left
open).

Trial V11 of run 12 cleared the top's first global route, but the sign-off's
electrical check failed on one load of its layout, and the change was taken
back by commit 29e91e6.

Run 14 is release 1.0, built and signed off from a clean checkout of commit
471e5eb (Run 14: release 1.0). Its layouts equal those of the ``make
signoff`` run of commit 3db0930 by SHA-256.

Run 15 timed the flow on the sign-off's RC corners, laid the top out against
budget views of the lane and took the lane's global routes to 0 and the top's
first route to 0 (Run 15: sign-off corners, lane budget and overflow). Its
slack is read at the sign-off's corners, so it is not comparable with the
rows above it. The top's route after repair, which this table does not give,
left 1 track.

Run 16 is release 1.1, built and signed off from a clean checkout of commit
936325d (Run 16: release 1.1). Its layouts equal those of run 15 by their
DEF files.

Run 17 closed the top's route after repair and the top's side of ``rst_n``
under test (Run 17: top route and reset under test). Its trials X3 and X4
are not in the table, since X3 is the layout of run 17 and X4's logs were not
kept. Its lane equals that of run 16 by its DEF file.

Run 18 is the second cut of release 1.1, built and signed off from a clean
checkout of commit fdc69ac (Run 18: release 1.1, second cut). Its layouts
equal those of run 17 by their DEF files.

Run 19 split release 1.1's energy by unit, class and phase without a layout
run of its own (Run 19: where release 1.1's energy goes).

Run 20 gated both levels' clocks, put spare cells into both levels and
brought the flow's timing to the sign-off's (Run 20: energy recovery, spare
cells and clock window). Its trials of the clock window (N, I1 to I7) are
not in the table, since their logs were overwritten by the next trial in the
same build folder. The lane of run 20 passed the sign-off, and the top left
two checks open.

Run 21 is the candidate of release 1.2, built from a clean checkout of
commit 3559480 (Run 21: release 1.2, candidate). Its lane equals that of run
20 by its DEF and GDS files, and its top by its DEF but for the wires of one
net, which the final DEF writes as straight wires. The lane passed the
sign-off under the release bars, and the top failed on its mutants only.

Run 22 found the cause of the top's overflow at other placement seeds and
took it from 17 and 34 tracks to at most 2 (Run 22: placement seeds). Its trials Y1 to Y8
stopped at global route at the top's own seed, Y9 and Y10 are its steps e
and f, and Y10 is the layout of commit 69d0d35. The layouts of its steps a
to d are not in the table, since each step's logs were overwritten by the
next in the same build folder.

Run 23 proved the lane's registers against release 1.1's without a layout
run (Run 23: lane proof against release 1.1).

Run 24 is the second candidate of release 1.2, built from a clean checkout
of commit 69d0d35 (Run 24: release 1.2, second candidate). Its lane equals
that of run 21 by its DEF and GDS files, and its top that of Y10 by its DEF
file. The lane passed the sign-off under the release bars, and the top
failed on its mutants only.

Run 25 found why the top's global route left seed 5 two tracks over, kept
the top's global route on its tracks, and built and signed off the layout
of commit 94e3df3 from a clean checkout (Run 25: placement seeds on
tracks). Its lane equals that of run 21 by its DEF and GDS files, and its
top that of run 24 up to global route; the top's wires are new. Its
trials stopped at global route on two threads and are not in the table.

Run 26 is the third candidate of release 1.2, built from a clean checkout
of commit 702117e (Run 26: release 1.2, third candidate). Its layouts
equal run 25's by their DEF and GDS files. The lane passed the sign-off
under the release bars, and the top failed on its mutants only.

Run 27 mended three faults of the top's control logic and laid out the top
again, with the lane of run 26 (Run 27: control faults at the command and
sample ports). Its first top layout, of commits a6f0eae and 9f03264, missed
the route target's setup by 0.014 ns on the flow's final timing; an ECO
step that sizes eleven cells made the layout of commit 2efa14c, which
commit 89c9bbe keeps, built and signed off from a clean checkout.

Run 28 mended the command parser so that a command right behind rejected
packets changes the phase at the edge after its last word, and laid out the
top again with the lane of run 26 (Run 28: a command behind rejected packets
at the sample port). Its first top layout, of commit 358bceb, failed the
lane port budget on the chain outputs; the layout of commit b0388b5, which
holds those outputs 0.1 ns looser for hold, was built and signed off from a
clean checkout of commit 1a961bb.

Run 29 mended the command parser so that a rejected packet's last word
that waits for the parser's STATUS slot keeps the outcome of the phase of
its transfer, and laid out the top again with the lane of run 26 (Run 29:
rejected words that wait across a change of phase). Its first top layout,
of commit 1a7bd5b, missed the strict antenna deck's target of 180 at one
gate; the layout of commit 6ba0d19, whose ECO stage places one diode there,
was built and signed off from a clean checkout.
