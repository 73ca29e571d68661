========================
Picabo-ACQ Design Review
========================

1 Architecture review
=====================

The architecture was reviewed against the requirements before any design
work. Concrete cases were worked through it step by step: area and pin counts
against the floorplan, timing budgets across the lane boundary and the
corners, the clock and power plans, and the hazards of the design itself. Only
faults that could be shown with a failing case were kept, and each was fixed
in the architecture before the RTL was written.

The faults, their fixes and the test or run that covers each are listed in the
following table. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The replica of each block was built from fixed 128-chip AES counter
       boundaries, but the keyed code does not repeat each millisecond. A
       signal whose code phase lies 1,536 samples after such a boundary
       correlates over only 512 of 2,048 samples and loses 12 dB, which puts a
       45 dB-Hz signal below the largest noise peak of 2,048 phases.
     - high
     - Each hypothesis carries the predicted start chip at the first sample of
       block 0. The code generator starts block 0 there and block 1 1,023 chips
       later, and the specification gives the loss against the residual offset.
     - ``offset``, and the loss check of the model self-test
   * - 2
     - The five SRAMs of a lane take 0.7527 mm2. At 66% a 1,455 x 860 um lane
       holds 0.329 mm2 of cells, 12.65 um2 a cell. With 3,000 scan flops at
       63.5 um2 and 23,000 other cells at 10 um2 the cells need 0.42 mm2, the
       lane grows to 1.39 mm2 and the die to 7.17 mm2, over the 7 mm2 limit.
     - high
     - A lane's standard-cell area with scan flops is budgeted at 0.40 mm2, the
       RTL keeps only the registers its pipeline needs, and the outline is
       fixed from the first synthesis with scan flops mapped.
     - First synthesis area report (runs record), and the goal on the die area
   * - 3
     - The SRAM stack takes 630.9 um of an 860 um lane, which leaves 229 um for
       the datapath band, the power band and four halo edges. With 20 um halos
       about 149 um remain, while the two-butterfly datapath of about 13,500
       cells needs about 178 um at 66%, so that band would sit near 100%
       before the clock tree and repair.
     - high
     - Each band is sized from its own cells plus its halos. The band
       densities are reported for information, and routability is judged
       by zero overflow at global route and zero router violations, since
       the 75% band ceiling was only a proxy for it.
     - Lane band densities of runs 01 and 03 (84.3 %), and the lane's
       global and detailed route of run 15: no overflow at either global
       route and no router violation
   * - 4
     - Raw beats stored in arrival order and a decimation-in-frequency
       transform leave each block bit-reversed, so word 0 holds S[0] and
       S[1024]. The lane's natural-order product then pairs the wrong points
       and no peak appears. In place, the first stage would also write word 1
       while it still holds raw samples 8 to 15.
     - medium
     - Spectra are stored in natural order. Raw sample ``n`` is packed at
       position ``bitrev11(n)`` in words 768 to 1,023 of its block, and the
       in-place decimation-in-time transform reads raw word ``768 + m / 4``
       before butterfly ``m`` writes word ``m``.
     - ``spectrum``
   * - 5
     - With registered valid and ready across the lane boundary, the top
       dispatches hypothesis A at edge 0 but sees the lane's ready fall only at
       edge 3, so it sends B and C to a busy lane, which drops them. A ``pk_``
       acknowledge seen two cycles late makes the top take one result up to
       four times.
     - medium
     - ``hyp_`` and ``pk_``, like ``code_``, send a one-cycle valid pulse only
       against a credit, and the credit returns as a one-cycle pulse.
     - ``dispatch``, ``backpressure``
   * - 6
     - At two samples a chip, a delay of 100.5 phases gives 0.5625 P at phases
       100 and 101. Peak and second peak are then equal, an authentic signal
       shows a ratio of 1, and a replay of 0.5 P at phase 1,500 is never
       reported.
     - medium
     - The second peak is the largest power more than 2 phases from the main
       peak, counted circularly, with the lower phase winning ties. The model
       uses the same rule.
     - ``peaks``
   * - 7
     - A KEY packet whose ``cmd_tlast`` comes one word early is dropped. The
       following LIST and START dispatch four lanes that wait for chips
       forever, and nothing on ``res_`` says why. The same happens to a START
       during capture or transform, a list over capacity and an unknown type.
     - medium
     - Each rejected packet, each START outside ``READY`` and each
       hypothesis whose key is absent is answered by a tagged STATUS packet.
       The list holds 16 entries.
     - ``commands``
   * - 8
     - The fused pass read word ``u`` and then ``u + 512``, which requests each
       bank twice in a row. Four lanes that enter bank 0 together settle into a
       5-cycle round-robin period at 0.4 words a cycle each, and the fused pass
       takes 2,560 cycles instead of 1,024 in both blocks.
     - low
     - The fused pass requests four consecutive words of one half of the
       spectrum and then four of the other half.
     - ``convoy``, which prints ``search_cycles``
   * - 9
     - ``scan_en`` was held by case analysis in every mode (0 in func and
       capture, 1 in shift), so its fall after the last shift edge, across
       about 1.5 mm to four lanes, was timed nowhere.
     - low
     - Capture mode leaves ``scan_en`` free and times it as a 25 MHz input. The
       layout flow's constraints leave it free too, so the shift paths get
       hold repair.
     - Capture-mode timing of sign-off run 04 (slack passed in ``capture``
       at both levels)
   * - 10
     - A lane 1,455 um wide is not a multiple of 0.48 um or 0.42 um. In the MY
       and R180 instances each port-edge pin lands 0.12 um off the top's
       vertical tracks, and neighbouring tracks cannot be used.
     - low
     - The lane width is a multiple of 3.36 um and its height a multiple of
       3.78 um, all instance origins lie on those grids, and the channel
       between lanes is 36.96 um.
     - Floorplan check script (``scripts/check_floorplan.py``) and the top's
       router and DRC results of run 04

2 Specification review
======================

A second review took the cases that the architecture left open and worked
them through the specification. Each case was settled by a decision that is
now part of Picabo-ACQ Specification and Picabo-ACQ Interfaces, as the
following table lists. Later work that changes the architecture is reviewed
in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 30 46 20

   * - No.
     - Case
     - Decision
     - Covered by
   * - 11
     - Release of the snapshot after a search, and the start of the next
       capture.
     - After a search the sequencer returns to ``READY`` unless the START had
       its release flag set or a RELEASE packet came, and then it returns to
       ``IDLE``. In ``IDLE`` samples are accepted and discarded, and a capture
       begins at a beat marked by ``smp_tuser``.
     - ``recapture``
   * - 12
     - A KEY, LIST or START that arrives during a search.
     - Rejected with BUSY. A START or RELEASE before ``READY`` is rejected with
       NOT_READY.
     - ``commands``
   * - 13
     - Mapping of chips to AES blocks across a millisecond boundary.
     - The counter block is formed from the satellite, the epoch and the chip
       index. The generator sends realigned 128-chip groups that begin at the
       start chip, and budgets nine AES blocks for each block.
     - ``offset``, and ``workload`` with start chips that straddle AES blocks
   * - 14
     - Choice of the second peak when the main peak is known only at the end
       of the stream.
     - The peak tracker keeps the six largest (power, phase) pairs and picks
       the second peak from them at the end.
     - ``peaks``

3 Energy release review
=======================

Release 1.2 gates clocks by phase, adds spare cells and changes the flow's
repair, which changes the architecture. Its plan was reviewed against the
requirements, the specification, the interfaces, the lane budget and the
release 1.1 records, for faults in ordinary operation, at mode changes and
against the budgets. Each fault below was shown with a failing case and fixed
in the plan before the RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the gate at the lane's root, the result writer's ``pk_credit``
       pulse comes at least 4 cycles (about 12 for the fourth of four lanes)
       after the lane has gone idle. The credit is lost and that lane's next
       result waits for ever. At START every lane is idle, so the one-cycle
       ``hyp_valid`` pulse also meets a closed clock and even ``workload``
       hangs.
     - high
     - The reset synchronizer, every boundary register and the credit
       counters stay on the free-running clock. Gates sit below them, with
       enables from registered state (``hyp_valid_q``, a state other than
       idle, a credit outstanding).
     - ``dispatch``, ``backpressure`` and ``stagger``, and the lane-level
       run of ``make check-lane-idle``
   * - R2
     - The budget counts from the lane's mean clock arrival. A gate at the
       lane's root adds 0.22 to 0.33 ns at the slow corner, which takes
       ``scan_out`` (49 ps margin on the top's side) over and ``rst_n``
       (114 ps) under. A lane tree more than about 0.25 ns earlier fails
       ``hyp_`` and ``scan_in``, and undoing the top's tree growth of run 17
       brings back run 16's ``rst_n`` miss (0.427 against 0.48 ns).
     - high
     - A window for the lane's clock arrival against the top's, derived
       from the budget's margins (Picabo-ACQ Specification, section 10.8).
       Both levels' trees stay inside it.
     - ``make check-budget``, ``make flat-timing`` and
       ``make check-clock-window`` on every candidate layout, with the
       window's figures in the run records
   * - R3
     - The bench retries START every 1,120 cycles during the transform. A
       transform that ends one cycle later can lengthen the run by about
       1,120 cycles (2.2 %) of mostly gated time, and the mean power falls
       1.5 to 2 % with no energy saved. A writer gate that costs a cycle a
       beat adds about 1,024 cycles.
     - high
     - The aim is stated in ``workload_energy_nj``. The run's length and
       its phase boundaries (capture end, transform end, START accepted,
       last result) equal release 1.1's to the cycle, or the energies are
       compared over identical windows.
     - The phase-boundary cycles of the ``workload`` run in the release
       record, beside release 1.1's
   * - R4
     - The workload captures 1,024 beats in about 4,100 cycles. Scaling that
       window's power to a live 2 ms capture (256,000 cycles) charges about
       57,000 beats' writes, and the block's waiting power, which dominates
       a live capture, is never measured, since the only quiet stretch of
       the bench is the wait in ``READY`` of up to 1,120 cycles.
     - medium
     - Capture energy is the waiting power over 2 ms plus 1,024 times the
       energy of a beat, which is the capture window's energy less the
       waiting power over its length. The waiting power comes from an own
       simulation of several thousand quiet cycles. Changes are ranked on
       the workload and on the live rate.
     - The energy record, with the window lengths
   * - R5
     - A cluster in each region between the SRAMs includes the ``u_wm0`` and
       ``u_wm1`` channel, an 81.55 x 219.77 um keep-out that the floorplan
       check enforces. 1 % of the lane's cells adds about 4,400 um2 and takes
       the placed density from 74.7 to about 75.5 %, with the port band at
       84.3 %. Clusters along the top's hub sit where one Metal3 track a
       gcell is the whole route margin.
     - medium
     - Lane clusters only in the datapath and power bands and the ``u_wm2``
       and ``u_wm3`` channel. Top clusters outside the corridor mouths and
       the 14.4 um strips beside the banks' hub-side edges. Fewer than 1 %
       where the lane's density asks for it.
     - The floorplan check, both global-route figures at 0, and the
       five-seed route check repeated on the top with its spares
       (``make seed-check``). Run 21's top overflowed at seeds 2 and 4 at
       the east corridor's mouth (17 and 34 tracks). Run 22 found the cause,
       and the top of commit 69d0d35 routed to 0 at its own seed and at
       seeds 2 to 4, but seed 5 stayed 2 tracks over at the first global
       route and 1 after repair (run 24 record), where the router had
       routed upper layers off their tracks as a last resort. With the
       top's global route kept on its tracks, the layout of commit 94e3df3
       routes to 0 at both global routes at its own seed and at seeds 2 to
       5 (run 25 record), and ``make signoff`` now runs the seed check
