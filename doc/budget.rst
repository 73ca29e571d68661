========================
Search Lane Port Budget
========================

1 Budget rule
=============

The search lane is hardened once and placed four times. One set of constraints
and one port budget serve all four instances (``u_lane0`` to ``u_lane3``). Each
lane port is driven by a register or captured by one, and the register at the
other end sits in the top's hub, next to the lane's port window. Each boundary
path therefore runs from one register to another across the lane's edge, and
the budget divides it between the two levels.

Budgets count from the mean clock arrival at the port registers. The first
budget gives each side half the period less half the setup uncertainty, with
zero minimum delays, so that hold is checked against the registers alone. In
functional mode this gives the following.

::

    (7.8125 ns - 0.25 ns) / 2 = 3.78 ns

The lane's input delay is therefore 3.78 ns, which leaves 3.78 ns from the port
to the capture register inside the lane, and its output delay is 3.78 ns, which
leaves the same from the launch register to the port. The top meets the
complement on its side. In ``capture`` and ``shift`` modes the same rule at 40
ns gives 19.87 ns.

2 First budget
==============

The first budget for the four functional port groups is given in the following
table. Inputs are driven by sg13g2_buf_4 and outputs carry 20 fF.

==========  ================================================  ==========  ========  ========
Group       Ports                                             Direction   Max (ns)  Min (ns)
==========  ================================================  ==========  ========  ========
``hyp_``    ``hyp_valid``, ``hyp_doppler``, ``hyp_tag``       in          3.78      0
``hyp_``    ``hyp_credit``                                    out         3.78      0
``code_``   ``code_valid``, ``code_chips``                    in          3.78      0
``code_``   ``code_credit``                                   out         3.78      0
``rd_``     ``rd_valid``, ``rd_addr``                         out         3.78      0
``rd_``     ``rd_data_valid``, ``rd_data``                    in          3.78      0
``pk_``     ``pk_valid``, ``pk_tag``, ``pk_phase``,           out         3.78      0
            ``pk_peak``, ``pk_second``
``pk_``     ``pk_credit``                                     in          3.78      0
==========  ================================================  ==========  ========  ========

The test ports (``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``) take
the same rule. ``rst_n`` has no budget in functional mode. It reaches only the
reset synchronizer, and it is bounded by one period instead.

The ``rd_`` group carries the read loop, which takes 5 cycles of its limit of 7
(Picabo-ACQ Specification, section 10.5). The two spare cycles are kept for the
revision, which may add a register stage on that path if the flat timing shows
that the budget cannot close in one cycle on both sides.

3 Flat timing
=============

The assembly was timed flat by ``scripts/flat_timing.tcl`` (``make flat-timing``)
from the routed netlists of both levels, with the top's extraction and the
lane's extraction read once for each instance, at the slow corner
(slow_1p08V_125C) for setup and the fast corner (fast_1p32V_m40C) for hold,
in functional mode. The figures come from the lane's layout of commit 69cb94a
and the top's of commit 8e276e3, neither of which has a router violation.

The worst slack of each region is given in the following table. Every lane
instance has the same figures inside, since the four share one layout.

==================  ===============  ==============
Region              Setup, slow      Hold, fast
==================  ===============  ==============
Inside each lane    -0.104 ns        +0.069 ns
Inside the top      +0.155 ns        +0.074 ns
Lane boundaries     +0.550 ns        +0.259 ns
==================  ===============  ==============

The worst slack of the paths through each lane port, over the four instances,
is given in the following table, with the instance that sets it. The test
inputs ``scan_en`` and ``test_mode`` carry no timed path in functional mode,
and ``rst_n`` has no hold check, because it is asynchronous there.

==================  =========  ====================  ===================
Port                Direction  Setup, slow (ns)      Hold, fast (ns)
==================  =========  ====================  ===================
``code_chips``      in         3.565 (``u_lane2``)   0.558 (``u_lane3``)
``code_valid``      in         5.283 (``u_lane0``)   0.428 (``u_lane3``)
``code_credit``     out        4.957 (``u_lane1``)   0.483 (``u_lane0``)
``hyp_valid``       in         5.548 (``u_lane0``)   0.322 (``u_lane3``)
``hyp_doppler``     in         3.576 (``u_lane0``)   0.365 (``u_lane3``)
``hyp_tag``         in         4.559 (``u_lane0``)   0.385 (``u_lane3``)
``hyp_credit``      out        5.709 (``u_lane3``)   0.259 (``u_lane0``)
``rd_valid``        out        2.742 (``u_lane1``)   0.640 (``u_lane3``)
``rd_addr``         out        4.128 (``u_lane3``)   0.479 (``u_lane3``)
``rd_data_valid``   in         4.398 (``u_lane2``)   0.524 (``u_lane3``)
``rd_data``         in         3.904 (``u_lane0``)   0.497 (``u_lane1``)
``pk_valid``        out        1.916 (``u_lane0``)   0.462 (``u_lane0``)
``pk_tag``          out        5.293 (``u_lane0``)   0.288 (``u_lane2``)
``pk_phase``        out        4.717 (``u_lane0``)   0.282 (``u_lane1``)
``pk_peak``         out        5.246 (``u_lane0``)   0.286 (``u_lane1``)
``pk_second``       out        5.134 (``u_lane0``)   0.339 (``u_lane1``)
``pk_credit``       in         5.323 (``u_lane0``)   0.365 (``u_lane3``)
``rst_n``           in         5.114 (``u_lane0``)   no check
``scan_in``         in         0.641 (``u_lane0``)   0.332 (``u_lane1``)
``scan_out``        out        0.550 (``u_lane0``)   0.479 (``u_lane1``)
==================  =========  ====================  ===================

Every functional boundary path meets with at least 1.91 ns of setup slack and
0.25 ns of hold slack. The least setup slack is on ``pk_valid``, at 1.916 ns.
``scan_in`` and ``scan_out`` are timed here at the functional period only
because the lane's timing view carries their arcs into the scan flops. They
are timed at 40 ns in ``capture`` and ``shift``.

The lane's own miss (-0.104 ns) lies on the twiddle table lookup inside the
lane, not on a boundary path, and the flat figure agrees with the lane's own
timing to within 1 ps.

4 Revision
==========

The revision replaces the even split with what the top's layout takes on
each side of the boundary, measured in the flat timing of section 3 and
extended to the ``capture`` and ``shift`` modes. ``make flat-timing`` reports,
for every instance and lane port, the flat slack and the top's side of its
paths against the instance's mean clock arrival (midway between early and
late, as for the lane's own budget). For an input, the top's side is the
arrival at the lane's first cells. For an output, it is the part of the
period, less the setup uncertainty, that remains after the required time at
the lane's output driver.

Each group's maximum delay is the latest figure of the top's side over the
four instances at the slow corner, plus a margin of 0.2 ns, rounded up to
10 ps. Each minimum delay is the earliest figure at either corner, less the
same margin, rounded down. Both layouts will be rerun, and figures of this
kind were seen to move by 0.1 to 0.2 ns with placement alone, so the
margin covers one such move. The fast corner sets most minimum delays, but
``hyp_credit`` is earliest at the slow corner (-0.016 ns at ``u_lane2``),
so both corners are read.

The main changes against the first budget are these:

* The top takes at most 2.80 ns of the ``hyp_``, ``code_`` and ``rd_``
  inputs, so those groups return 0.77 to 0.83 ns to the lane, and the
  ``rd_`` outputs return 0.19 ns. The credit signals (``pk_credit`` in,
  ``hyp_credit`` and ``code_credit`` out) lie near the top's registers and
  return 2.2 to 3.2 ns.
* ``pk_valid`` takes 3.99 ns on the top's side at ``u_lane0``, through a
  chain of repair buffers to the result writer, which is more than the
  3.78 ns of the first budget. The ``pk_`` outputs now leave the lane
  3.36 ns.
* The zero minimum delays were optimistic for the lane's hold on
  ``hyp_credit`` (-0.016 ns) and nearly so on the ``pk_`` outputs
  (0.046 ns). Every group now has a minimum delay from the layout.
* No lane input is driven by anything as strong as sg13g2_buf_4. Every
  functional input is driven by a cell of drive 1 (sg13g2_buf_1 or a flop's
  output, 6.27 kOhm), and the outputs carry up to 157 fF against the 20 fF
  of the first budget. The model drivers and loads follow the table below,
  with loads 20% over the largest seen.

The model driver sets the drive at the lane's port but not the top's wire
behind it. The top's inputs to the lanes reach slews of 0.99 ns at the slow
corner, where the model gives a sharper edge, so the lane's first cell is
timed slightly fast in its own sign-off. The arrival itself is part of the
budget, and the flat timing times the real edge.

``test_mode`` is held by case analysis in every mode, and ``scan_en`` in
``func`` and ``shift``, so both keep the first budget there (3.78 ns, or
19.87 ns under test, with zero minimum delay). ``rst_n`` keeps its
one-period bound in ``func``. The scan chain ports come straight from the
top's own ports, whose budgets (3.9 ns in ``func``, 10 ns under test) set
most of their figures.

The top is timed against the lane's Liberty views, which carry the lane's
own arcs rather than its budget, so the top's side is complementary by
construction and the top's constraints need no change. The lane's views
need no new run either, because their tables do not depend on the budget.

.. Generated by scripts/port_budget.py, begin

The tables of this section are generated by ``scripts/port_budget.py`` (``make port-budget``, margin 0.20 ns,
loads 20% over the largest seen) from the reports of ``make flat-timing``
on the lane layout of commit 69cb94a and the top layout of commit 8e276e3. The flat timing read ``build/picabo_acq/pnr/6_final.v`` and
``build/search_lane/pnr/6_final.v`` with their extractions, in the modes ``func``,
``capture`` and ``shift`` at the slow and fast corners.

The revised delays of each group are given in the following table, with the
figure of the top's side that sets each and the instance and port it comes from.

============  ======  ==============  ================================  ========  ======================================  ========
Group         Dir     Modes           Latest outside, slow (ns)         Max (ns)  Earliest outside (ns)                   Min (ns)
============  ======  ==============  ================================  ========  ======================================  ========
``hyp_``      input   all             2.749 (u_lane0, ``hyp_doppler``)  2.95      0.157 (u_lane3, ``hyp_valid``, fast)    -0.05
``hyp_``      output  all             0.351 (u_lane1, ``hyp_credit``)   0.56      -0.016 (u_lane2, ``hyp_credit``, slow)  -0.22
``code_``     input   all             2.765 (u_lane0, ``code_chips``)   2.97      0.210 (u_lane3, ``code_valid``, fast)   0.01
``code_``     output  all             1.146 (u_lane1, ``code_credit``)  1.35      0.225 (u_lane2, ``code_credit``, fast)  0.02
``rd_``       input   all             2.803 (u_lane0, ``rd_data``)      3.01      0.234 (u_lane2, ``rd_data``, fast)      0.03
``rd_``       output  all             3.389 (u_lane1, ``rd_valid``)     3.59      0.238 (u_lane0, ``rd_addr``, fast)      0.03
``pk_``       input   all             1.330 (u_lane0, ``pk_credit``)    1.53      0.166 (u_lane3, ``pk_credit``, fast)    -0.04
``pk_``       output  all             3.991 (u_lane0, ``pk_valid``)     4.20      0.046 (u_lane0, ``pk_valid``, fast)     -0.16
``scan_in``   input   func            4.878 (u_lane3, ``scan_in``)      5.08      0.112 (u_lane3, ``scan_in``, fast)      -0.09
``scan_out``  output  func            5.064 (u_lane0, ``scan_out``)     5.27      0.185 (u_lane3, ``scan_out``, fast)     -0.02
``scan_in``   input   capture, shift  10.978 (u_lane3, ``scan_in``)     11.18     0.112 (u_lane3, ``scan_in``, fast)      -0.09
``scan_en``   input   capture, shift  13.692 (u_lane3, ``scan_en``)     13.90     0.850 (u_lane0, ``scan_en``, fast)      0.65
``rst_n``     input   capture, shift  12.375 (u_lane0, ``rst_n``)       12.58     0.681 (u_lane3, ``rst_n``, fast)        0.48
``scan_out``  output  capture, shift  11.164 (u_lane0, ``scan_out``)    11.37     0.185 (u_lane3, ``scan_out``, fast)     -0.02
============  ======  ==============  ================================  ========  ======================================  ========

The drivers and loads that the top's layout puts on the lane ports are given in
the following table (functional mode, slow corner). Drive is the driver's
resistance in kOhm, load the whole net's capacitance in fF and slew the worst at
the lane's side in ns.

============  ======  ===========================  ============  ==========  ============  ===============
Group         Dir     Weakest driver               Largest load  Worst slew  Model driver  Model load (fF)
============  ======  ===========================  ============  ==========  ============  ===============
``hyp_``      input   sg13g2_buf_1 (6.27)          171.4         0.952       sg13g2_buf_1  -
``hyp_``      output  sg13g2_dlygate4sd2_1 (6.26)  121.3         0.766       -             150
``code_``     input   sg13g2_sdfrbpq_1 (6.27)      298.2         0.990       sg13g2_buf_1  -
``code_``     output  sg13g2_dlygate4sd2_1 (6.26)  105.0         0.664       -             130
``rd_``       input   sg13g2_buf_1 (6.27)          308.2         0.987       sg13g2_buf_1  -
``rd_``       output  sg13g2_dlygate4sd3_1 (6.28)  156.6         0.985       -             190
``pk_``       input   sg13g2_sdfrbpq_1 (6.27)      130.4         0.824       sg13g2_buf_1  -
``pk_``       output  sg13g2_dlygate4sd3_1 (6.28)  155.2         0.969       -             190
``scan_in``   input   sg13g2_buf_2 (3.14)          231.3         0.742       sg13g2_buf_2  -
``scan_out``  output  sg13g2_buf_1 (6.27)          50.7          0.328       -             65
``scan_en``   input   sg13g2_buf_1 (6.27)          59.8          0.003       sg13g2_buf_1  -
``rst_n``     input   sg13g2_buf_2 (3.14)          106.4         0.344       sg13g2_buf_2  -
============  ======  ===========================  ============  ==========  ============  ===============

The top's side of each port in functional mode is given in the following table
for every instance, as the latest figure at the slow corner and the earliest at
the fast corner (ns).

=================  ======  =============  =============  =============  =============
Port               Dir     ``u_lane0``    ``u_lane1``    ``u_lane2``    ``u_lane3``
=================  ======  =============  =============  =============  =============
``code_chips``     input   2.765 / 0.261  2.749 / 0.250  2.736 / 0.249  2.725 / 0.244
``code_credit``    output  1.084 / 0.260  1.146 / 0.281  0.908 / 0.225  1.122 / 0.293
``code_valid``     input   1.343 / 0.335  1.136 / 0.275  1.074 / 0.240  0.977 / 0.210
``hyp_credit``     output  0.244 / 0.041  0.351 / 0.057  0.206 / 0.023  0.324 / 0.059
``hyp_doppler``    input   2.749 / 0.407  2.740 / 0.401  1.759 / 0.177  1.761 / 0.176
``hyp_tag``        input   1.907 / 0.411  1.898 / 0.405  1.199 / 0.178  1.195 / 0.177
``hyp_valid``      input   1.205 / 0.281  0.804 / 0.160  0.949 / 0.199  0.803 / 0.157
``pk_credit``      input   1.330 / 0.328  1.049 / 0.238  0.943 / 0.197  0.845 / 0.166
``pk_peak``        output  0.788 / 0.059  0.618 / 0.046  0.680 / 0.076  0.499 / 0.084
``pk_phase``       output  1.374 / 0.065  0.909 / 0.060  0.574 / 0.088  0.518 / 0.079
``pk_second``      output  0.573 / 0.054  0.903 / 0.050  0.551 / 0.081  0.556 / 0.081
``pk_tag``         output  0.551 / 0.054  0.560 / 0.052  0.498 / 0.073  0.479 / 0.083
``pk_valid``       output  3.991 / 0.046  2.895 / 0.070  2.652 / 0.072  3.349 / 0.093
``rd_addr``        output  1.946 / 0.238  1.666 / 0.275  1.969 / 0.270  1.714 / 0.253
``rd_data``        input   2.803 / 0.270  2.246 / 0.276  2.591 / 0.234  2.225 / 0.275
``rd_data_valid``  input   1.463 / 0.398  1.457 / 0.400  2.252 / 0.639  1.234 / 0.306
``rd_valid``       output  2.910 / 0.297  3.389 / 0.324  3.070 / 0.391  2.630 / 0.262
``rst_n``          input   0.486 / -      0.478 / -      0.382 / -      0.379 / -
``scan_en``        input   - / -          - / -          - / -          - / -
``scan_in``        input   4.742 / 0.157  4.841 / 0.136  4.842 / 0.122  4.878 / 0.112
``scan_out``       output  5.064 / 0.304  5.051 / 0.187  5.003 / 0.248  4.728 / 0.185
``test_mode``      input   - / -          - / -          - / -          - / -
=================  ======  =============  =============  =============  =============

The flat setup slack at the slow corner of the paths through each port is given
in the following table (ns).

=================  ======  =============  =============  =============  =============
Port               Dir     ``u_lane0``    ``u_lane1``    ``u_lane2``    ``u_lane3``
=================  ======  =============  =============  =============  =============
``code_chips``     input   3.750          3.763          3.565          3.576
``code_credit``    output  5.418          4.957          5.235          5.006
``code_valid``     input   5.283          5.548          5.608          5.737
``hyp_credit``     output  6.220          5.722          6.190          5.709
``hyp_doppler``    input   3.576          3.586          4.633          4.631
``hyp_tag``        input   4.559          4.568          5.226          5.231
``hyp_valid``      input   5.548          6.034          5.868          6.027
``pk_credit``      input   5.323          5.664          5.807          5.911
``pk_peak``        output  5.246          5.388          5.440          5.601
``pk_phase``       output  4.717          5.318          5.571          5.696
``pk_second``      output  5.134          5.195          5.503          5.498
``pk_tag``         output  5.293          5.414          5.684          5.729
``pk_valid``       output  1.916          2.745          3.038          2.285
``rd_addr``        output  4.238          4.767          4.309          4.128
``rd_data``        input   3.904          4.199          3.905          4.089
``rd_data_valid``  input   5.192          5.213          4.398          5.451
``rd_valid``       output  3.079          2.742          2.900          3.441
``rst_n``          input   5.114          5.114          5.246          5.247
``scan_en``        input   case analysis  case analysis  case analysis  case analysis
``scan_in``        input   0.641          0.728          0.776          0.810
``scan_out``       output  0.550          0.972          0.607          1.003
``test_mode``      input   case analysis  case analysis  case analysis  case analysis
=================  ======  =============  =============  =============  =============

The flat hold slack of the same paths is given in the following table, at the
slow and the fast corner (ns).

=================  ======  =============================  =============================  =============================  =============================
Port               Dir     ``u_lane0``                    ``u_lane1``                    ``u_lane2``                    ``u_lane3``
=================  ======  =============================  =============================  =============================  =============================
``code_chips``     input   1.505 / 0.580                  1.489 / 0.566                  1.494 / 0.564                  1.486 / 0.558
``code_credit``    output  1.389 / 0.483                  1.751 / 0.626                  1.524 / 0.557                  1.727 / 0.629
``code_valid``     input   1.583 / 0.596                  1.359 / 0.510                  1.296 / 0.474                  1.177 / 0.428
``hyp_credit``     output  0.695 / 0.259                  1.136 / 0.411                  0.743 / 0.274                  1.136 / 0.420
``hyp_doppler``    input   1.659 / 0.618                  1.650 / 0.612                  1.030 / 0.367                  1.027 / 0.365
``hyp_tag``        input   1.719 / 0.648                  1.710 / 0.641                  1.064 / 0.386                  1.060 / 0.385
``hyp_valid``      input   1.355 / 0.481                  0.913 / 0.323                  1.061 / 0.370                  0.922 / 0.322
``pk_credit``      input   1.508 / 0.561                  1.232 / 0.456                  1.109 / 0.399                  1.013 / 0.365
``pk_peak``        output  0.781 / 0.294                  0.736 / 0.286                  0.789 / 0.314                  0.788 / 0.309
``pk_phase``       output  0.855 / 0.304                  0.781 / 0.282                  0.908 / 0.343                  0.799 / 0.295
``pk_second``      output  0.980 / 0.363                  0.899 / 0.339                  0.970 / 0.378                  1.019 / 0.389
``pk_tag``         output  0.829 / 0.302                  0.984 / 0.376                  0.765 / 0.288                  0.778 / 0.293
``pk_valid``       output  1.207 / 0.462                  1.458 / 0.567                  1.391 / 0.552                  1.424 / 0.562
``rd_addr``        output  1.485 / 0.547                  1.338 / 0.496                  1.548 / 0.576                  1.289 / 0.479
``rd_data``        input   1.346 / 0.505                  1.253 / 0.497                  1.430 / 0.557                  1.280 / 0.502
``rd_data_valid``  input   1.654 / 0.631                  1.604 / 0.625                  2.258 / 0.868                  1.424 / 0.524
``rd_valid``       output  1.857 / 0.706                  1.800 / 0.687                  2.111 / 0.805                  1.681 / 0.640
``rst_n``          input   asynchronous / asynchronous    asynchronous / asynchronous    asynchronous / asynchronous    asynchronous / asynchronous
``scan_en``        input   case analysis / case analysis  case analysis / case analysis  case analysis / case analysis  case analysis / case analysis
``scan_in``        input   0.982 / 0.349                  0.944 / 0.332                  1.087 / 0.372                  0.958 / 0.334
``scan_out``       output  1.655 / 0.639                  1.333 / 0.479                  1.484 / 0.556                  1.295 / 0.494
``test_mode``      input   case analysis / case analysis  case analysis / case analysis  case analysis / case analysis  case analysis / case analysis
=================  ======  =============================  =============================  =============================  =============================

.. Generated by scripts/port_budget.py, end

The lane's boundary paths were timed under the revised budget by the sign-off
timing checks on the lane's layout of commit 69cb94a (``signoff run
signoff/search_lane.toml -j 2 --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``).
That run failed only the ``sdc`` check, on drivers, because the ``*`` entries
then stood ahead of the groups and bound every port. With the groups first,
``--only sdc`` passed all 29 items.
The worst boundary slack of each group in functional mode, with setup at the
slow corner and hold at the fast corner, is given in the following table
(ns). The figures come from the slack records of that run and of the lane's last
whole sign-off on the first budget. The records hold the worst path of each
endpoint, so the figures are exact for outputs. For inputs they cover only
the endpoints whose worst path starts at the port, and the flat timing
remains the check for those.

============  ======  ===============  ===============  ===============  ===============
Group         Dir     Setup, first     Setup, revised   Hold, first      Hold, revised
============  ======  ===============  ===============  ===============  ===============
``hyp_``      input   2.685            3.491            0.116            0.078
``hyp_``      output  2.740            5.378            0.292            0.268
``code_``     input   2.659            3.425            0.133            0.148
``code_``     output  2.751            4.692            0.288            0.477
``rd_``       input   2.667            3.413            0.127            0.165
``rd_``       output  2.517            1.943            0.282            0.567
``pk_``       input   2.926            5.131            0.154            0.128
``pk_``       output  2.262            1.063            0.279            0.374
``scan_in``   input   1.571            0.269            0.142            0.054
``scan_out``  output  1.786            0.089            0.347            0.392
============  ======  ===============  ===============  ===============  ===============

Every boundary path of the lane meets the revised budget in all three modes
at both corners. The only slack failure of that run is the lane's own setup
miss on the twiddle table lookup (-0.112 ns), which is inside the lane and
on the pending list. Under test the least figures are 0.054 ns of hold on
``scan_in`` at the fast corner and 22.5 ns of setup on ``scan_en``. Both
levels were then placed and routed again under the revised budget, and
section 5 gives the flat timing of those layouts.


5 Flat timing of the final layouts
==================================

The figures of sections 3 and 4 come from older layouts. This section records
the flat timing of the layouts that are to be signed off, with the same
script and constraints, for every instance and lane port and in every mode.
Setup is read at the slow corner and hold at both corners.

.. Generated by scripts/flat_record.py, begin

This section is generated by ``scripts/flat_record.py`` (``make flat-record``) from the
reports of ``make flat-timing`` on the layouts of run 17 of commit dec47f3. The flat
timing read ``build/picabo_acq/pnr/6_final.v`` and ``build/search_lane/pnr/6_final.v``
with their extractions, in the modes ``func``, ``capture`` and ``shift`` at the
slow and fast corners. The six reports list 0 failures.

In functional mode the least setup slack at the slow corner is 0.126 ns
inside the lanes, 0.263 ns inside the top and 0.522 ns across a
lane boundary (u_lane0). The least hold slack at the fast corner is
0.076 ns inside the lanes, 0.063 ns inside the top and
0.219 ns across a lane boundary (u_lane0).
The boundary figures include the scan ports, which are timed at the
functional period too. Of the functional ports, the least setup slack is
2.623 ns (``rd_valid`` of ``u_lane3``) and the least hold slack at the fast
corner 0.219 ns (``hyp_credit`` of ``u_lane0``).

The worst slack of each region in functional mode is given in the following
table (ns). A boundary region holds the paths that cross the instance's edge in
either direction, the scan ports included.

================  ===========  ===========  ==========  ==========
Region            Setup, slow  Setup, fast  Hold, slow  Hold, fast
================  ===========  ===========  ==========  ==========
u_lane0 inside    0.126        4.656        0.219       0.076
u_lane1 inside    0.126        4.656        0.219       0.076
u_lane2 inside    0.126        4.656        0.219       0.076
u_lane3 inside    0.126        4.656        0.219       0.076
top inside        0.263        2.505        0.207       0.063
u_lane0 boundary  0.522        2.391        0.704       0.219
u_lane1 boundary  0.761        2.545        0.743       0.232
u_lane2 boundary  0.578        2.427        0.779       0.249
u_lane3 boundary  0.939        2.601        0.774       0.249
================  ===========  ===========  ==========  ==========

The setup slack at the slow corner of the paths through each lane port in
functional mode is given in the following table (ns).

=================  ======  =============  =============  =============  =============
Port               Dir     ``u_lane0``    ``u_lane1``    ``u_lane2``    ``u_lane3``
=================  ======  =============  =============  =============  =============
``code_chips``     input   4.360          4.361          4.484          4.591
``code_credit``    output  5.233          5.051          5.509          5.319
``code_valid``     input   5.830          5.682          5.410          5.185
``hyp_credit``     output  6.115          6.058          6.038          6.041
``hyp_doppler``    input   4.602          4.602          4.544          4.548
``hyp_tag``        input   4.299          4.310          4.294          4.310
``hyp_valid``      input   5.466          5.442          5.429          5.203
``pk_credit``      input   5.384          5.460          5.481          5.581
``pk_peak``        output  4.298          4.486          4.442          4.587
``pk_phase``       output  4.332          4.383          4.381          4.518
``pk_second``      output  4.296          4.518          4.334          4.576
``pk_tag``         output  4.722          4.746          4.737          4.844
``pk_valid``       output  2.778          2.991          2.749          3.687
``rd_addr``        output  3.523          3.435          3.464          3.362
``rd_data``        input   5.720          5.725          5.727          5.531
``rd_data_valid``  input   5.975          5.951          5.864          5.801
``rd_valid``       output  2.828          2.968          3.257          2.623
``rst_n``          input   5.453          5.453          5.457          5.456
``scan_en``        input   case analysis  case analysis  case analysis  case analysis
``scan_in``        input   1.330          1.251          1.308          1.172
``scan_out``       output  0.522          0.761          0.578          0.939
``test_mode``      input   case analysis  case analysis  case analysis  case analysis
=================  ======  =============  =============  =============  =============

The hold slack of the same paths is given in the following table, at the slow
and the fast corner (ns).

=================  ======  =============================  =============================  =============================  =============================
Port               Dir     ``u_lane0``                    ``u_lane1``                    ``u_lane2``                    ``u_lane3``
=================  ======  =============================  =============================  =============================  =============================
``code_chips``     input   1.004 / 0.377                  1.206 / 0.446                  1.410 / 0.515                  1.259 / 0.461
``code_credit``    output  1.469 / 0.493                  1.667 / 0.562                  1.278 / 0.448                  1.446 / 0.511
``code_valid``     input   1.039 / 0.384                  1.178 / 0.432                  1.432 / 0.509                  1.632 / 0.575
``hyp_credit``     output  0.704 / 0.219                  0.743 / 0.232                  0.779 / 0.249                  0.774 / 0.249
``hyp_doppler``    input   1.418 / 0.543                  1.418 / 0.543                  1.512 / 0.574                  1.514 / 0.576
``hyp_tag``        input   1.884 / 0.711                  1.883 / 0.710                  1.731 / 0.650                  1.732 / 0.651
``hyp_valid``      input   1.373 / 0.521                  1.397 / 0.535                  1.410 / 0.537                  1.620 / 0.612
``pk_credit``      input   1.451 / 0.549                  1.383 / 0.525                  1.368 / 0.516                  1.281 / 0.485
``pk_peak``        output  1.950 / 0.680                  1.787 / 0.630                  1.759 / 0.604                  1.797 / 0.652
``pk_phase``       output  2.016 / 0.718                  1.787 / 0.638                  1.847 / 0.655                  1.858 / 0.676
``pk_second``      output  1.814 / 0.631                  1.644 / 0.588                  1.760 / 0.599                  1.681 / 0.591
``pk_tag``         output  1.820 / 0.672                  1.627 / 0.587                  1.701 / 0.610                  1.594 / 0.564
``pk_valid``       output  1.568 / 0.565                  1.649 / 0.593                  1.676 / 0.562                  1.598 / 0.557
``rd_addr``        output  2.149 / 0.786                  2.179 / 0.775                  2.120 / 0.772                  2.110 / 0.755
``rd_data``        input   0.839 / 0.305                  0.831 / 0.305                  0.857 / 0.314                  0.959 / 0.356
``rd_data_valid``  input   0.895 / 0.328                  0.920 / 0.333                  0.991 / 0.356                  1.057 / 0.383
``rd_valid``       output  2.335 / 0.811                  2.145 / 0.780                  1.995 / 0.736                  2.457 / 0.899
``rst_n``          input   asynchronous / asynchronous    asynchronous / asynchronous    asynchronous / asynchronous    asynchronous / asynchronous
``scan_en``        input   case analysis / case analysis  case analysis / case analysis  case analysis / case analysis  case analysis / case analysis
``scan_in``        input   1.052 / 0.389                  1.156 / 0.435                  1.091 / 0.398                  1.239 / 0.468
``scan_out``       output  1.608 / 0.472                  1.681 / 0.531                  1.561 / 0.482                  1.607 / 0.477
``test_mode``      input   case analysis / case analysis  case analysis / case analysis  case analysis / case analysis  case analysis / case analysis
=================  ======  =============================  =============================  =============================  =============================

The worst boundary slack of each instance in every mode is given in the
following table, as setup at the slow corner and hold at the slow and the fast
corner (ns).

===========  ==========  =============  =============  =============  ===========  =============
Instance     func setup  func hold      capture setup  capture hold   shift setup  shift hold
===========  ==========  =============  =============  =============  ===========  =============
``u_lane0``  0.522       0.704 / 0.219  24.037         0.703 / 0.219  24.355       0.703 / 0.219
``u_lane1``  0.761       0.743 / 0.232  24.241         0.743 / 0.232  24.353       0.743 / 0.232
``u_lane2``  0.578       0.779 / 0.249  24.152         0.779 / 0.249  24.339       0.779 / 0.249
``u_lane3``  0.939       0.774 / 0.249  24.265         0.774 / 0.249  24.341       0.774 / 0.249
===========  ==========  =============  =============  =============  ===========  =============

The worst slack of each region under test is given in the following table
(ns). The four lanes share one layout, so their inside figures are given once,
as the least of the four.

===========  ================  ===========  ==========  ==========
Mode         Region            Setup, slow  Hold, slow  Hold, fast
===========  ================  ===========  ==========  ==========
``capture``  lanes inside      32.314       0.219       0.076
``capture``  top inside        22.846       0.207       0.063
``capture``  u_lane0 boundary  24.037       0.703       0.219
``capture``  u_lane1 boundary  24.241       0.743       0.232
``capture``  u_lane2 boundary  24.152       0.779       0.249
``capture``  u_lane3 boundary  24.265       0.774       0.249
``shift``    lanes inside      32.314       0.219       0.076
``shift``    top inside        23.157       0.207       0.063
``shift``    u_lane0 boundary  24.355       0.703       0.219
``shift``    u_lane1 boundary  24.353       0.743       0.232
``shift``    u_lane2 boundary  24.339       0.779       0.249
``shift``    u_lane3 boundary  24.341       0.774       0.249
===========  ================  ===========  ==========  ==========

The least slack through any lane port under test is given in the following
table, with the port that sets it (ns).

===========  ===========  ====================  ======================  ======================
Mode         Instance     Setup, slow           Hold, slow              Hold, fast
===========  ===========  ====================  ======================  ======================
``capture``  ``u_lane0``  24.037 (``scan_en``)  0.703 (``hyp_credit``)  0.219 (``hyp_credit``)
``capture``  ``u_lane1``  24.241 (``scan_en``)  0.743 (``hyp_credit``)  0.232 (``hyp_credit``)
``capture``  ``u_lane2``  24.152 (``scan_en``)  0.779 (``hyp_credit``)  0.249 (``hyp_credit``)
``capture``  ``u_lane3``  24.265 (``scan_en``)  0.774 (``hyp_credit``)  0.249 (``hyp_credit``)
``shift``    ``u_lane0``  24.355 (``rst_n``)    0.703 (``hyp_credit``)  0.219 (``hyp_credit``)
``shift``    ``u_lane1``  24.353 (``rst_n``)    0.743 (``hyp_credit``)  0.232 (``hyp_credit``)
``shift``    ``u_lane2``  24.339 (``rst_n``)    0.779 (``hyp_credit``)  0.249 (``hyp_credit``)
``shift``    ``u_lane3``  24.341 (``rst_n``)    0.774 (``hyp_credit``)  0.249 (``hyp_credit``)
===========  ===========  ====================  ======================  ======================

The top's side of each lane port group at each instance is given in the
following table against the group's maximum delay of section 4, as the
latest figure of the group's ports at the slow corner in the group's modes
(ns). 0 of 56 instance groups lie outside the budget
(``make check-budget``).

============  ======  ==============  =====  ===========  ===========  ===========  ===========
Group         Dir     Modes           Max    ``u_lane0``  ``u_lane1``  ``u_lane2``  ``u_lane3``
============  ======  ==============  =====  ===========  ===========  ===========  ===========
``hyp_``      input   all             2.95   1.967        1.956        1.981        1.969
``hyp_``      output  all             0.56   0.350        0.398        0.432        0.448
``code_``     input   all             2.97   2.301        2.299        2.160        2.090
``code_``     output  all             1.35   0.995        1.060        1.112        1.166
``rd_``       input   all             3.01   0.913        0.899        0.945        1.069
``rd_``       output  all             3.59   3.397        3.274        2.942        3.408
``pk_``       input   all             1.53   1.239        1.181        1.167        1.086
``pk_``       output  all             4.20   3.131        2.913        3.372        2.682
``scan_in``   input   func            5.08   4.661        4.765        4.714        4.829
``scan_out``  output  func            5.27   5.171        5.207        5.221        5.204
``scan_in``   input   capture, shift  11.18  10.761       10.865       10.814       10.929
``scan_en``   input   capture, shift  13.90  12.800       12.749       12.685       12.764
``rst_n``     input   capture, shift  12.58  12.121       12.122       12.129       12.130
``scan_out``  output  capture, shift  11.37  11.271       11.307       11.321       11.304
============  ======  ==============  =====  ===========  ===========  ===========  ===========

The earliest figure of the same groups at either corner is given in the
following table against the group's minimum delay (ns).

============  ======  ==============  =====  ===========  ===========  ===========  ===========
Group         Dir     Modes           Min    ``u_lane0``  ``u_lane1``  ``u_lane2``  ``u_lane3``
============  ======  ==============  =====  ===========  ===========  ===========  ===========
``hyp_``      input   all             -0.05  0.192        0.201        0.207        0.271
``hyp_``      output  all             -0.22  0.028        0.039        0.059        0.055
``code_``     input   all             0.01   0.203        0.232        0.286        0.262
``code_``     output  all             0.02   0.268        0.310        0.310        0.331
``rd_``       input   all             0.03   0.180        0.177        0.182        0.222
``rd_``       output  all             0.03   0.566        0.538        0.486        0.588
``pk_``       input   all             -0.04  0.317        0.297        0.292        0.268
``pk_``       output  all             -0.16  0.300        0.321        0.332        0.359
``scan_in``   input   func            -0.09  0.180        0.189        0.187        0.229
``scan_out``  output  func            -0.02  0.281        0.261        0.291        0.232
``scan_in``   input   capture, shift  -0.09  0.180        0.189        0.187        0.229
``scan_en``   input   capture, shift  0.65   0.879        0.883        0.860        0.889
``rst_n``     input   capture, shift  0.48   0.599        0.600        0.594        0.596
``scan_out``  output  capture, shift  -0.02  0.281        0.261        0.291        0.232
============  ======  ==============  =====  ===========  ===========  ===========  ===========

.. Generated by scripts/flat_record.py, end

Every region meets in every mode at both corners, and the top's side of
every lane port group fits the revised budget of section 4 at every
instance, so a lane that uses its whole budget still meets in every
placement. The top's layout stages read budget views of the lane that hold
the top to these figures with 50 ps in hand (Picabo-ACQ Specification,
section 10.6), and ``make check-budget`` checks them on the flat reports.
