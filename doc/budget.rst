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

3 Flat timing and revision
==========================

The assembly is timed flat with the routed netlists and extracted parasitics of
both levels, at the slow and fast corners, in all modes. The boundary slack is
read per instance and per port group, and the worst of the four instances
decides each group, because the budget is shared. The budget is then revised
once, moving time from the side that has slack to the side that lacks it, and
both levels close with that revision.

The assembly has not yet been timed flat. The flat boundary slack of each
instance and port group, and the single revision with its reason, will be
recorded in this section.
