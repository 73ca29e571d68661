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

The single revision keeps the split of 3.78 ns on each side for every
functional group. No boundary path is short of time on either side, so
moving time between the levels would gain nothing and would only narrow the
side that meets with less margin. The revision is closed with the next
sign-off of both levels on this budget.
