========================
Picabo-ACQ Specification
========================

1 Design
========

Picabo-ACQ is the snapshot re-acquisition engine of an authenticated
satellite-positioning receiver. It stores a 2 ms snapshot of 4-bit complex
samples taken at 2.048 Msps and replaces each 1 ms block of the snapshot with
its 2,048-point spectrum. When the delayed key of a satellite's keyed spreading
code is released, the engine searches satellite and Doppler hypotheses against
that snapshot. For each hypothesis it reports the code phase of the correlation
peak, the peak power and the power of the second peak, from which the host
decides whether the signal is authentic.

The design is built in IHP SG13G2 and runs on one 128 MHz clock. It consists of
one hardened search lane (``search_lane``), placed four times, and a top level
(``picabo_acq``) that holds the shared units and the four snapshot banks. All
three external interfaces are 32-bit AXI4-Stream ports on the west edge of the
die.

The main figures of the design are listed in the following table.

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
Clock                                  128 MHz (7.8125 ns), 62.5 times the sample rate
Snapshot                               4,096 samples, two blocks of 2,048 (1 ms each)
Sample format                          4-bit I and 4-bit Q, two's complement
Transform                              2,048-point radix-2 FFT, 16-bit complex
Search lanes                           4, ``BUTTERFLIES`` = 2 each
Hypotheses per list                    1 to 16
Keyed code                             AES-128 in counter mode, one round a cycle
One block of one hypothesis            at most 13,000 cycles without bank collisions
Four hypotheses, one a lane            at most 30,000 cycles from the start
Planned size                           26,000 cells a lane, 28,000 at the top
SRAMs                                  24 (8 of 512x64 single-port, 16 of 512x32 two-port)
Die, fixed at RTL freeze               2,953.44 x 2,358.72 um (6.966 mm2)
=====================================  ==========================================

2 Units and data flow
=====================

Samples enter on ``smp_``, are written to the four banks by the capture writer
and are transformed there in place. Keys, the hypothesis list and the start
command arrive as packets on ``cmd_``. During a search each lane computes the
spectrum of its code replica in its working memory, streams the snapshot
spectrum from the banks through the crossbar, and returns one result, which the
result writer sends on ``res_``. The units of the top level are listed in the
following table.

===========================  ======================  ==========================================================
Unit                         Module                  Function
===========================  ======================  ==========================================================
Capture writer               ``capture_writer``      Writes 1,024 beats of four samples into the banks
Shared transform             ``snapshot_fft``        In-place 2,048-point FFT of each block, one butterfly
Keyed code generator         ``code_gen``            AES-128 counter mode, round keys on the fly, 4-slot key table
Bank arbiter                 ``bank_arbiter``        Per-lane request FIFOs, per-bank round-robin grant
Read crossbar                ``read_xbar``           Bank output registers and per-lane return registers
Command parser               ``cmd_parser``          KEY, LIST, START and RELEASE packets, length and type checks
Result writer                ``result_writer``       RESULT and STATUS packets in the order they became pending
Sequencer                    ``acq_sequencer``       Phases, hypothesis list and lane dispatch
===========================  ======================  ==========================================================

The search lane runs, for each block, a code load, the forward FFT of the code,
a fused pass that forms the product with the shifted snapshot spectrum, the
inverse FFT, the power accumulation over both blocks and the peak search. Its
modules are listed in the following table.

==================  ==============================================================
Module              Function
==================  ==============================================================
``search_lane``     Boundary registers, reset synchronizer, instances
``lane_ctrl``       Pass sequencing, ``hyp_`` and ``pk_`` credits
``code_loader``     Two-group chip buffer, ``code_credit``, four code samples a cycle
``fft_engine``      ``BUTTERFLIES`` butterflies, twiddle tables, working-memory mapping
``product_port``    ``rd_`` requests, eight-request window, read landing buffer
``power_unit``      Power of the last inverse stage, accumulation in ``u_acc``
``peak_tracker``    Six largest (sum, phase) pairs, main and second peak
==================  ==============================================================

SRAMs, clock gates and reset synchronizers are used only through the wrappers
``sram_1p_512x64``, ``sram_2p_512x32``, ``clock_gate`` and ``reset_sync``. The
twiddle table ``twiddle_rom`` is generated from the rule of section 4.2 and is
shared by both levels.

3 Memories
==========

3.1 Macros and wrappers
-----------------------

The memories are IHP SG13G2 SRAM macros behind wrappers, as listed in the
following table.

==============================  =====================================  =======  ==============================
Instance                        Macro                                  Count    Use
==============================  =====================================  =======  ==============================
``u_bank0`` .. ``u_bank3``      RM_IHPSG13_1P_512x64_c2_bm_bist        4        Raw snapshot, then both spectra
``u_wm0`` .. ``u_wm3`` a lane   RM_IHPSG13_2P_512x32_c2_bm_bist        16       FFT working memory
``u_acc`` a lane                RM_IHPSG13_1P_512x64_c2_bm_bist        4        Block-0 power
==============================  =====================================  =======  ==============================

The wrapper ties A_DLY and B_DLY to 1 and the BIST inputs to their inactive
values. The macro pins MEN, WEN, REN and BM are active high. Read data appears
after the clock edge that samples the address and goes straight into a register
placed at the macro's pins, with nothing else on that net. SRAM contents are
not cleared by reset.

3.2 Snapshot banks
------------------

The snapshot holds 2,048 words of 64 bits. Word ``w`` lies in bank ``w mod 4``
at row ``w / 4``. Four consecutive words therefore lie in four different banks.
Block ``b`` (0 or 1) occupies words ``1024 b`` to ``1024 b + 1023``.

During capture, raw sample ``n`` of block ``b`` (``n`` = 0 to 2,047 in arrival
order) is written to position ``p = bitrev11(n)``, byte ``p mod 8`` (bits
``[8(p mod 8)+7 : 8(p mod 8)]``) of word ``1024 b + 768 + p / 8``. The byte
holds ``{Q[3:0], I[3:0]}`` as it arrived. The four samples of one beat go to
positions that differ only in their top two bits. Their words differ by
multiples of 64 and lie in one bank, and the writer therefore takes at most one
beat every four cycles.

After the transform, spectrum point ``f`` of block ``b`` lies in word
``1024 b + f / 2``. Even points occupy bits [31:0] and odd points bits [63:32],
and each point is ``{im[15:0], re[15:0]}``. The spectra are in natural order,
because the lanes read them in natural order with a Doppler offset.

The shared transform is an in-place decimation-in-time FFT. Its first stage
reads raw word ``768 + m / 4`` before butterfly ``m`` (positions ``2m`` and
``2m+1``) writes complex word ``m``. Raw words 768 to 1,023 are therefore read
before the first stage writes them, and no raw word is overwritten unread.

3.3 Lane working memory
-----------------------

The four working memories ``u_wm0`` to ``u_wm3`` together hold the 2,048
complex points of one block, 512 in each, as ``{im[15:0], re[15:0]}``. Port A
is the read port and port B the write port.

The points must be mapped onto the four memories so that, in each cycle of each
pass, the four operands read and the four results written by the two
butterflies lie in four different SRAMs. The same holds for the four code
samples written per cycle during the code load and for the four points read per
cycle by the last inverse stage. A stage may read a point only after the
previous stage's write of it has completed, and no memory is read at the
address that its write port writes in the same cycle, to avoid relying on the
macro for that case.

3.4 Power accumulator
---------------------

``u_acc`` holds the block-0 power of all 2,048 code phases, four 16-bit phases
a word in 512 words. Each word holds the four phases that the last inverse
stage produces in one cycle. Block 0 writes one word a cycle and block 1 reads
one word a cycle in the same order, so no read-modify-write is needed.

4 Number formats
================

The model and the RTL must agree bit for bit in all values of this section.

4.1 Notation
------------

Complex values are pairs of 16-bit signed integers (re, im). Two helper
functions are used throughout, where ``>>>`` is an arithmetic shift (floor).

::

    rnd(v, s) = (v + 2^(s-1)) >>> s
    sat16(v)  = min(max(v, -32768), 32767)

4.2 Twiddles
------------

For ``k`` = 0 to 1,023 the twiddle table holds the following values, computed
in double precision and rounded half away from zero.

::

    Wr[k] = round( 16384 * cos(2*pi*k/2048))
    Wi[k] = round(-16384 * sin(2*pi*k/2048))

The forward twiddle ``W^k`` is ``(Wr[k], Wi[k])`` and the inverse twiddle is
``(Wr[k], -Wi[k])``.

4.3 Butterflies
---------------

The decimation-in-frequency butterfly DIF(a, b, W) computes the following.

::

    A.re = sat16(rnd(a.re + b.re, 1))
    A.im = sat16(rnd(a.im + b.im, 1))
    dr   = a.re - b.re
    di   = a.im - b.im
    B.re = sat16(rnd(dr*Wr - di*Wi, 15))
    B.im = sat16(rnd(dr*Wi + di*Wr, 15))

With ``W^0 = (16384, 0)`` the B outputs equal ``rnd(d, 1)``. The
decimation-in-time butterfly DIT(a, b, W) computes the following, with no
saturation of ``t``.

::

    tr   = rnd(b.re*Wr - b.im*Wi, 14)
    ti   = rnd(b.re*Wi + b.im*Wr, 14)
    A.re = sat16(rnd(a.re + tr, 1))
    A.im = sat16(rnd(a.im + ti, 1))
    B.re = sat16(rnd(a.re - tr, 1))
    B.im = sat16(rnd(a.im - ti, 1))

4.4 Passes
----------

A DIF pass on an array ``u[0..2047]`` runs stages ``s`` = 1 to 11.
Natural-order input gives ``u[p] = spectrum[bitrev11(p)]``.

::

    h = 2048 >> s
    for every g multiple of 2h, j = 0..h-1:
        (u[g+j], u[g+j+h]) = DIF(u[g+j], u[g+j+h], W^(j << (s-1)))

A DIT pass on an array ``y[0..2047]`` runs stages ``s`` = 1 to 11. Bit-reversed
input gives natural-order output.

::

    h = 1 << (s-1)
    for every g multiple of 2h, j = 0..h-1:
        (y[g+j], y[g+j+h]) = DIT(y[g+j], y[g+j+h], W^(j * (1024 >> (s-1))))

The order of butterflies within a stage does not change the result, because the
butterflies of a stage touch disjoint pairs of points.

4.5 Snapshot spectrum
---------------------

For block ``b``, sample ``n`` of the block (sample ``2048 b + n`` of the
snapshot) is placed at ``v[bitrev11(n)]`` with ``re = I * 2048`` and
``im = Q * 2048``. A DIT pass with forward twiddles gives the spectrum
``X_b[f] = v[f]``, which is stored as section 3.2 states.

4.6 Lane arithmetic
-------------------

A hypothesis carries the Doppler bin ``d``, the start chip ``s``, the satellite
and the epoch. For each block ``b`` the lane computes the following steps.

1. Code sample ``n`` (0 to 2,047) uses chip
   ``c = s + 1023 b + floor(n * 1023 / 2048)`` (32-bit wrap). Its value is
   ``re = -8192`` if the chip is 1 and ``+8192`` if it is 0, with ``im = 0``.
2. A DIF pass with forward twiddles on the code samples in natural order gives
   ``u[p] = C_b[bitrev11(p)]``.
3. For each position ``p``, with ``k = bitrev11(p)``,
   ``X = X_b[(k + d) mod 2048]`` and ``C = u[p]``, the product is formed as
   ``pr = C.re*X.re + C.im*X.im`` and ``pi = C.re*X.im - C.im*X.re``, and
   ``y[p] = (sat16(rnd(pr, 2)), sat16(rnd(pi, 2)))``.
4. A DIT pass on ``y`` with inverse twiddles gives ``r_b[n]`` for the code
   phases ``n`` = 0 to 2,047 in natural order.
5. The power is ``pw_b[n] = min(65535, (r.re^2 + r.im^2) >> 10)``, unsigned
   with the shift as a floor.
6. The summed power is ``sum[n] = pw_0[n] + pw_1[n]``, 17 bits unsigned.

The main peak ``m`` is the phase with the largest sum, the lowest phase winning
ties. The second peak is the largest sum over the phases whose circular
distance ``min(|n - m|, 2048 - |n - m|)`` from ``m`` is greater than 2, again
with the lowest phase winning ties. The result is ``phase = m``,
``peak = sum[m]`` and ``second`` = the sum at the second peak. The exclusion of
two phases on each side matches the width of the correlation peak at two
samples a chip, which keeps a shoulder of the main peak from being reported as
the second.

The peak tracker sees the sums in a stream and cannot know the main peak until
the last phase. It keeps the six largest (sum, phase) pairs, ordered by sum
descending and then by phase ascending, and picks the second peak from them at
the end. Six pairs are enough, because at most five phases lie within a
distance of 2 of the main peak, itself included.

4.7 Scaling
-----------

Each butterfly of either kind halves its outputs, and an 11-stage pass
therefore scales the transform by 1/2,048. The input scaling is chosen so that
each value is a plain transform in units of one sample step, as the following
table shows.

==============  ================================  ===========================================
Value           Scaling                           Equals
==============  ================================  ===========================================
``X_b[f]``      samples x 2,048, pass / 2,048     DFT of the 4-bit samples
``C_b[f]``      chips x 8,192, pass / 2,048       4 x DFT of the +1/-1 code
``y[p]``        product / 4                       Conjugate code DFT times sample DFT
``r_b[n]``      inverse pass / 2,048              Circular correlation of code and samples
==============  ================================  ===========================================

Without saturation, a signal of amplitude ``a`` sample steps that matches the
replica in phase and Doppler would give ``|r| = 2048 a``, and ``pw`` would reach
65,535 at ``|r|`` = 8,192 (``a`` = 4). The code spectrum's strongest bins are
several times its mean, however, so the products of step 3 saturate first, and
the saturation rules of section 4.6 apply as written. For a matched signal
(``I`` = +a or -a by the keyed code, ``Q`` = 0, offset and Doppler 0) the model
gives the figures of the following table over 32 random keys at each amplitude
(``make saturation-figures``, on the model of this release).

===  =====================  ===================  ==============================
a    Summed peak            Without saturation   Products saturated, of 4,096
===  =====================  ===================  ==============================
1    8,184 to 8,224         8,192                0 to 2
2    31,807 to 32,576       32,768               10 to 32
3    65,584 to 71,054       73,728               70 to 104
4    107,837 to 115,251     131,070              162 to 219
5    131,070                131,070              280 to 339
===  =====================  ===================  ==============================

A matched signal therefore saturates products from ``a`` = 2 on, and some codes
already at ``a`` = 1, and ``pw`` saturates only from ``a`` = 5 on. The main peak
stays at phase 0 for every key and amplitude of the table.

5 Keyed code
============

5.1 Counter blocks
------------------

Chip ``c`` is the 32-bit chip index since the start of epoch ``e``. The chip of
satellite ``sat`` under key ``K`` is taken from AES-128 (FIPS-197) in counter
mode. The 128-bit counter block ``T`` is formed as the following table shows,
with bit 127 the first bit in FIPS-197 byte order.

==========  ======  ===================================
Bits        Width   Content
==========  ======  ===================================
127:126     2       ``2'b00``
125:120     6       ``sat[5:0]``
119:96      24      zero
95:64       32      ``e[31:0]``
63:32       32      zero
31:25       7       zero
24:0        25      ``c[31:7]``
==========  ======  ===================================

The output block is ``O = AES128_K(T)``, with ``O[127:120]`` as byte 0, and
chip ``c`` is ``O[127 - (c mod 128)]``. One AES block therefore yields the 128
chips that share ``c[31:7]``. The chip index wraps at 2^32 and the wrap does
not change the epoch field. The AES core is checked against the example vector
of FIPS-197, Appendix C.1.

5.2 Realigned groups
--------------------

The replica of each block must begin at the hypothesis's start chip, which in
general is not a multiple of 128. The code generator therefore sends realigned
groups. For block ``b``, group ``g`` (0 to 7) covers chips
``s + 1023 b + 128 g`` to ``s + 1023 b + 128 g + 127``, and beat ``q`` (0 to 3)
of the group carries chip ``s + 1023 b + 128 g + 32 q + k`` in
``code_chips[k]``. Each block uses 1,023 chips. The 1,024th chip of the last
group is sent but not used.

Because block 1 starts 1,023 chips after block 0, the millisecond boundary
falls at a different offset within an AES block in each block. A block of 1,024
chips that does not start on a multiple of 128 straddles nine AES blocks, and
the generator budgets nine AES blocks (11 cycles each) for each block of a
hypothesis. It keeps the last AES output of one group for the next, to avoid
computing a counter block twice within a block.

6 Correlation and residual offset
=================================

The keyed code does not repeat from one millisecond to the next. A circular
correlation over one block is therefore complete only where the replica starts
at the code phase of the signal. Each hypothesis carries the predicted start
chip at the first sample of block 0, from the receiver's time estimate, and the
residual offset ``d`` (in samples, either sign) is the error of that
prediction. Only ``2048 - |d|`` samples of each block then correlate, and the
correlation amplitude falls by ``(2048 - |d|) / 2048``. The peak power, the
square of the amplitude, changes by the same number of decibels, about
``20 log10((2048 - |d|) / 2048)`` dB in both blocks. The following table gives
the change for some offsets.

====================  ===============
Offset d (samples)    Change (dB)
====================  ===============
0                     0.00
100                   -0.43
300                   -1.38
512                   -2.50
1,024                 -6.02
1,536                 -12.04
====================  ===============

The receiver must keep the offset small, because at 1,536 samples the loss of
12 dB can bury a weak signal below the largest noise peak of 2,048 phases.
Because the reported phase is measured from the start of the replica, an offset
of ``d`` samples shows as phase ``d`` (mod 2,048).

7 Sequencer and snapshot life cycle
===================================

7.1 Phases
----------

The sequencer moves through five phases. Each phase uses the banks for one
purpose only, and capture writes, transform accesses and lane reads cannot
meet. The phases are listed in the following table.

=============  ===============================================  ==========================================
Phase          Entered                                          Left
=============  ===============================================  ==========================================
``IDLE``       After reset, RELEASE, or a START with release    At a ``smp_`` beat with ``smp_tuser`` = 1
``CAPTURE``    At that beat, which is stored as samples 0 to 3  After the 1,024th beat is written
``TRANSFORM``  After capture                                    After both blocks are transformed
``READY``      After the transform or a search                  At START or RELEASE
``SEARCH``     At START                                         When the search ends
=============  ===============================================  ==========================================

In ``IDLE`` all sample beats are accepted. Beats without ``smp_tuser`` are
discarded, and the first beat with it starts the capture. Outside ``CAPTURE``
no beat is stored. The command and sample rules of each phase are specified in
Picabo-ACQ Interfaces, section 5.

7.2 Snapshot life cycle
-----------------------

A snapshot is captured once, transformed once in place, and then serves any
number of searches while the sequencer alternates between ``READY`` and
``SEARCH``. It is released either by a RELEASE packet in ``READY`` or by a
START whose release flag is set, in which case the sequencer returns to
``IDLE`` when that search ends. Only then can a new capture begin, at the next
beat marked by ``smp_tuser``, and overwrite the banks. A reset also returns the
sequencer to ``IDLE``. The banks keep their contents, but the old spectra can
no longer be searched.

7.3 Search
----------

A START in ``READY`` searches the whole current list. The sequencer takes the
entries in list order and gives each to the lowest-numbered lane that holds a
hypothesis credit. An entry whose satellite has no valid key slot gets a
KEY_ABSENT status instead and uses no lane. The code generator serves the lanes
that hold a code credit in round-robin order, which keeps a lane that waits for
credits from blocking the others. A search ends when all entries have been
dispatched or rejected and every dispatched result has been taken by the result
writer. A START on an empty list ends at once, without entering ``SEARCH``.
The list is empty after reset and after a LIST rejected with BAD_LENGTH outside
``SEARCH`` (Picabo-ACQ Interfaces, section 5.1). Each list entry yields one
packet on ``res_``, a RESULT or a KEY_ABSENT STATUS, and the host knows that a
search has ended when it has counted them. A header transferred at the same
edge as the last word of the search's last packet, or later, is judged after
the search.

8 Clocks, reset and modes
=========================

8.1 Clock
---------

There is one clock, ``clk``, at 128 MHz in functional mode and 25 MHz under
test. It reaches both levels, and there is no other clock domain. Clock gates
are instances of ``clock_gate``, which wraps sg13g2_slgcp_1 with its
``test_en`` input (SCE) on ``scan_en``.

8.2 Reset
---------

``rst_n`` is active low and asserts asynchronously. Each level releases its
registers through a ``reset_sync`` of its own (two flops, asynchronous assert,
synchronous release), and no recovery path crosses the lane boundary. The top's
``rst_n`` port drives the lanes' ``rst_n`` ports directly. The design therefore
has one reset, and no level can be reset alone. When ``test_mode`` is 1 the
synchronizer is bypassed and the raw ``rst_n`` is used.

The reset must be asserted for at least 4 cycles of ``clk``, with the clock
running. The registers clear as soon as ``rst_n`` falls, but the clock gates
and SRAMs settle only on a clock edge. The gates of section 8.4 open within
one cycle and stay open until the reset ends, the code generator's and the
sequencer's own gates close on their cleared enables within one cycle, and
an SRAM access launched before the reset ends at the next edge. Four cycles
cover all three with a margin of two. Every register is
reset, apart from SRAM data-path registers whose value nothing observable
depends on before they are written. SRAM contents are not cleared. What the
ports do during and after reset is specified in Picabo-ACQ Interfaces, section
6.

8.3 Modes
---------

The design is timed in three modes, whose names the constraint and limit files
use, as listed in the following table.

===========  ============  ===============  ============
Mode         ``clk``       ``test_mode``    ``scan_en``
===========  ============  ===============  ============
``func``     7.8125 ns     0                0
``capture``  40 ns         1                free
``shift``    40 ns         1                1
===========  ============  ===============  ============

In ``capture`` mode ``scan_en`` is left free and timed as an input, which
checks its fall after the last shift edge at 25 MHz. The constraints that the
layout flow uses leave both ``scan_en`` and ``test_mode`` free, so that the
shift paths get hold repair.

8.4 Clock gating
----------------

Every unit's clock stops while the unit has nothing to do, so that an idle
block draws little more than its clock tree and the registers that must
watch its ports. A gate is an instance of ``clock_gate`` with its test input
on ``scan_en``, so every gate is open in both test modes. Its enable comes
from registers of its own level and never from a port or a lane pin, and it
is held open through reset, so that the registers behind it load their reset
values and every gated register loads exactly as it did free-running. No
gate adds a cycle to any stream. The gates are chosen from the energy table
of the run 19 record, whose rows the RTL cites.

In each lane the reset synchronizer, every boundary register, the lane's
control and the credit counters stay on the free-running clock, because a
``pk_credit`` pulse comes 4 to 12 cycles after the lane goes idle, a
START's ``hyp_valid`` pulse finds every lane idle, and code beats arrive
while it is idle. The lane's gates are given in the following table.

=====================================  =============================================  ===========================
Gate                                   Registers                                      Open while
=====================================  =============================================  ===========================
``u_product_port.u_cg_port``           request sequence, window, tags, steps          a fetch starts or runs, or
                                                                                      read data returns
``u_product_port.u_cg_upper_held``,    held read words of each half                   a word of that half returns
``u_cg_lower_held``
``u_code_loader.u_cg_load``            load rows and beats                            a load starts or runs
``u_code_loader.g_beat[*].u_cg_beat``  chip buffers                                   a beat is written there
``u_fft_engine.u_cg_control``          sequencing, item pipeline, decode registers    a pass starts or runs
``u_fft_engine.u_cg_datapath``         butterflies and twiddle tables                 the engine is busy
``u_fft_engine.u_cg_read``             SRAM output registers                          a valid item is read
``u_fft_engine.g_x_delay[*]``          spectrum sample delays                         a fused item enters that
                                                                                      stage
``u_power_unit.u_cg_control``          stream control                                 the engine or the unit is
                                                                                      busy
``u_power_unit.u_cg_power``            squarer and accumulator registers              a result or square is valid
``u_peak_tracker.u_cg_list``           peak list                                      a clear or a sum arrives
=====================================  =============================================  ===========================

In the top every unit but the port registers, the FIFO heads and valid bits,
the command parser's head registers and the result writer's credit logic
runs behind a gate. Each gated unit holds a ``settled`` flop that is low
through reset and the first edge after it and keeps its gates open while
low. The top's gates are given in the following table.

====================================  ================================================  ===============================
Gate                                  Registers                                         Open while
====================================  ================================================  ===============================
``u_read_xbar.g_bank[*].u_gate``      bank output registers                             the edge after a read
``u_read_xbar.u_return_gate``         lanes' return registers                           a word returns or clears
``u_bank_arbiter.u_tail_gate``        FIFO entries 1 to 7                               any of them is valid
``u_snapshot_fft.u_sequence_gate``    stage sequencer, schedule, operands               a transform starts, runs or ends
``u_snapshot_fft.u_datapath_gate``    twiddles, products, results                       a transform runs and two edges
                                                                                        after
``u_result_writer.g_slot[*].u_gate``  lane result slots                                 the sequencer counts the lane
                                                                                        busy
``u_result_writer.u_status_gate``,    parser and dispatcher slots                       their input is valid
``u_absent_gate``
``u_result_writer.u_writer_gate``     ordering and output                               a result is pending, arrives or
                                                                                        is sent
``u_cmd_parser.u_packet_gate``        packet state                                      a word stands in the head
                                                                                        register
``u_capture_writer.u_beat_gate``      beat data, beat counter, byte writes              in ``IDLE`` or the cycle that
                                                                                        enters it, during a capture
                                                                                        and one edge after a last byte
``u_code_gen.u_chips_gate``           chip register                                     beats go out and one edge after
``u_sequencer.u_entry_gate``          Doppler and tag of the offered entry              the edge after a ring shift
====================================  ================================================  ===============================

The result writer's lane slots rely on a lane sending ``pk_valid`` only while
the sequencer counts it busy, which an assertion of the RTL checks in every
run of the testbench. The code generator's key, request, AES and group
gates and the sequencer's ring gates are those of release 1.1.

9 Floorplan
===========

9.1 Lane outline
----------------

The lane is placed four times, in orientations R0, MY, MX and R180, with all
its signal ports on one edge in a window at one end. Its width is set by two
working memories side by side with an 80 um channel between them, and its
height follows from a starting utilization of 66%. Utilization is the
synthesized standard-cell area with scan flops, before the clock tree and
repair, over the core area less the SRAM area. The width is a multiple of 3.36
um and the height a multiple of 3.78 um, so that the pins of mirrored instances
stay on the top's Metal2 and Metal4 tracks. The outline is derived in the
following table from an estimated 0.40 mm2 of cells a lane.

==================================  ============================  ==========================
Quantity                            Derivation                    Value
==================================  ============================  ==========================
512x32 two-port SRAM                685.49 x 219.77 um            0.1507 mm2
512x64 single-port SRAM             784.48 x 191.34 um            0.1501 mm2
SRAM area, 4 + 1 macros                                           0.7527 mm2
Standard-cell area, estimate                                      0.40 mm2
Area for cells at 66%               0.40 / 0.66                   0.6061 mm2
Width                               2 x 685.49 + 80 = 1,450.98    1,454.88 um (433 x 3.36)
Height                              (0.7527 + 0.6061) / width     933.66 um (247 x 3.78)
Lane area                                                         1.3584 mm2
Utilization at the estimate                                       66.0%
==================================  ============================  ==========================

The outline is fixed at RTL freeze from the first synthesis with scan flops
mapped, by the same derivation. Registers dominate the cell area, since the
smallest IHP scan flop takes 63.5 um2, seven times a NAND2. The lane therefore
keeps only the registers that its pipeline needs.

9.2 Lane bands
--------------

In lane coordinates, with the port edge at the bottom, the first floorplan
stacks the following from top to bottom: ``u_wm2`` and ``u_wm3`` (pins down), a
datapath band with the butterflies and twiddle tables, ``u_wm0`` and ``u_wm1``
(mirrored, pins up), a narrow band for the power unit, and ``u_acc`` (mirrored,
pins up) at the bottom left. The bottom right holds the read port, code loader,
peak tracker and control next to the port window. No SRAM is rotated, because
their pins lie on Metal2 along one long edge.

The memories stand at the side edges of the lane, which widens the channel
between them to about 84 um. SRAM halos of 20 to 40 um lie on the pin edges.
They count as free area in the utilization but hold little logic. Each band is
therefore sized from its cells plus its halos. The band heights at the estimate
are derived in the following table, with 20 um halos.

========================================  ==============================  ==========
Item                                      Derivation                      Height
========================================  ==============================  ==========
SRAM rows                                 2 x 219.77 + 191.34             630.88 um
Halos on three pin edges                  3 x 20                          60.00 um
Datapath and power bands together         933.66 - 630.88 - 60            242.78 um
Datapath band at 75%, 0.17 mm2 of cells   0.17 / 0.75 / 1,454.88 um       157 um
========================================  ==============================  ==========

At the estimate the cells fill 74.7% of the lane area outside the SRAMs and
halos. The floorplan report prints each band's local density at global
placement for information (84.3% in the port band at the fixed outline). No
limit applies to it, since a band's density is only a proxy for routability.
Routability of the lane and of the top is judged by zero overflow at global
routing and zero violations after detailed routing.

The routed lane is shown below with its port edge at the bottom. Its units
are in colour, the SRAM pin edges and the port window in red, and the power
straps faint. Synthesis keeps hierarchical names on registers only, so every other
cell is drawn in the unit of most of its neighbours in the netlist.

.. image:: images/search_lane_floorplan.png
   :width: 500

9.3 Top outline
---------------

The die is a rectangle. A horizontal spine runs from the west edge to the east
edge through the middle, and the four lanes sit above and below it, each with
its port edge facing the spine and its port window at the end nearest the die's
vertical centre line. The arrangement is shown below.

::

    +----------------------------+---+----------------------------+
    | u_lane0  R0                |   | u_lane1  MY                |
    |                    [ports] |   | [ports]                    |
    +-----------+-----------+----+---+----+-----------+-----------+
    | west part | bank0  R0 |     hub     | bank1  R0 | east part |
    | ports,    |-----------|  corridor   |-----------| shared    |
    | parser,   | bank2  MX |             | bank3  MX | transform |
    | writers,  |           |             |           |           |
    | AES       |           |             |           |           |
    +-----------+-----------+----+---+----+-----------+-----------+
    |                    [ports] |   | [ports]                    |
    | u_lane2  MX                |   | u_lane3  R180              |
    +----------------------------+---+----------------------------+

The banks form two rows with their pins facing a horizontal corridor between
them. The corridor and a hub column between the left and right bank pairs hold
the bank input multiplexers, the bank output registers, the arbiter, the
crossbar and the per-lane request and return registers, and each lane's port
window lies next to the hub. The west part of the spine holds the parser, the
capture writer, the result writer and the code generator, and the east part
holds the shared transform. The outline is derived in the following table.

=========================================  =============================  ==================
Quantity                                   Derivation                     Value
=========================================  =============================  ==================
Channel between lanes                      11 x 3.36                      36.96 um
Die width                                  2 x 1,454.88 + 36.96           2,946.72 um
Bank rows                                  2 x 191.34                     382.68 um
Corridor, halos included                                                  123.84 um
Spine height                               382.68 + 123.84                506.52 um (134 x 3.78)
Die height                                 2 x 933.66 + 506.52            2,373.84 um
Die area                                                                  6.995 mm2
=========================================  =============================  ==================

The lane origins are (0, 0) for ``u_lane2``, (1,491.84, 0) for ``u_lane3``, (0,
1,440.18) for ``u_lane0`` and (1,491.84, 1,440.18) for ``u_lane1``, all on the
3.36 x 3.78 um grid. The spine has 0.89 mm2 outside the banks for the top's own
28,000 cells, about twice what they need.

The die stays within the 7 mm2 limit only while each lane stays within its
estimate. A lane that is 0.01 mm2 larger adds about 10.4 um of height, or 0.061
mm2 of die with both lane rows, and only a narrower corridor can recover that.
The die area is therefore checked against the limit from the first synthesis,
before the outline is fixed.

9.4 Fixed outline
-----------------

The outline was fixed at RTL freeze by the derivation of section 9.1, from the
synthesized lane with scan flops mapped, and the top was sized around it. The
top adds a margin of 3.36 um at the west and east edges and 3.78 um at the
north and south edges, and its spine is 551.88 um high, with the banks 3.78 um
inside its edges. The fixed figures are given in the following table.

=========================================  ==================================  ======================
Quantity                                   Derivation                          Value
=========================================  ==================================  ======================
Lane standard cells with scan flops        first synthesis at freeze           0.3636 mm2
Lane height                                rows for 66%, rounded up            899.64 um (238 x 3.78)
Lane outline                                                                   1,454.88 x 899.64 um
Lane utilization                           0.3636 / (1.3089 - 0.7527)          65.4%
Die width                                  2 x 1,454.88 + 36.96 + 2 x 3.36     2,953.44 um
Die height                                 2 x 899.64 + 551.88 + 2 x 3.78      2,358.72 um
Die area                                                                       6.966 mm2
=========================================  ==================================  ======================

The outline stays fixed when the cells change. With the butterflies' product
registers (section 11) the lane synthesizes to 0.378 mm2 with scan flops, which
fills 67.9% of the same outline.

9.5 Spare cells
---------------

Both levels carry clusters of spare cells in their base layers, so that a
later change can be made in the metal layers alone. Each cluster holds one
cell of each kind in the following table, with its outputs open and every
input held by a tie cell of the same cluster.

==================  ==========================  =================================
Cell                Function                    Inputs held
==================  ==========================  =================================
``sg13g2_nand2_1``  NAND2                       low
``sg13g2_nor2_1``   NOR2                        low
``sg13g2_a21o_1``   AND-OR, A1 A2 + B1          low
``sg13g2_inv_1``    inverter                    low
``sg13g2_buf_1``    buffer                      low
``sg13g2_mux2_1``   2-input multiplexer         low
``sg13g2_xor2_1``   XOR2                        low
``sg13g2_dfrbp_1``  D flop, reset active low    ``D`` and ``CLK`` low,
                                                ``RESET_B`` high
``sg13g2_tielo``    two, 8 inputs each at most
``sg13g2_tiehi``    one, the flop's reset
==================  ==========================  =================================

A tie drives at most 8 inputs, the kit's fanout limit, so a cluster has 11
cells. The spare flop is a plain flop. It is inserted after the scan chains
are stitched, so it is on no chain, and its clock pin is held low by a tie
cell, so it is no sink of the clock tree. With its clock held and its reset
released, it keeps its power-up state. Every spare cell and its tie nets are
kept from the flow's repairs and sizing.

The count on each level and the regions that take clusters are given in the
following table. The lane takes fewer than 1 % of its cells, because its
datapath band, where most of the allowed room lies, is its densest band
with the port band (87.0 % at global placement with the spares).

===============  ========  =====  ================  ==========================================
Level            Clusters  Cells  Of the final      Regions (clusters)
                                  cells
===============  ========  =====  ================  ==========================================
``search_lane``  20        220    0.7 %             datapath band (17), power band (2), channel
                                                    between ``u_wm2`` and ``u_wm3`` (1)
``picabo_acq``   35        385    1.0 %             west part (10), corridors (3 and 4), hub
                                                    above and below the corridors (8), east
                                                    part (10)
===============  ========  =====  ================  ==========================================

In the lane the datapath and power bands are taken between the SRAM halos,
and the channel between ``u_wm2`` and ``u_wm3`` from 40 um above its mouth.
The port band and the channel between ``u_wm0`` and ``u_wm1`` take none. At
the top the spine is taken outside the banks and their halos, and no cluster
stands within 72 um (ten gcells) of a corridor's end, within 14.4 um of a
bank's edge that faces the hub, or in the hub between the corridors, where
the nets of both corridors turn into the hub.

The clusters of a level are shared among its regions in proportion to their
area, and the largest remainders are rounded up. In a region of width w and
height h, n clusters stand in round(sqrt(n h / w)) rows at equal spacing, and
each row's clusters at the middles of equal parts of its width. The cells of
a cluster are set in two rows about its centre before detailed placement,
which legalizes them with the rest. The floorplan check verifies the count,
the mix, the regions, the ties, the open outputs and that no spare flop is
on a chain or on the clock. The places of all spare cells are listed in
Picabo-ACQ Integration Notes, section 13.

9.6 Top placement
-----------------

The corridors carry the nets between the hub and the end parts on Metal3 and
Metal5, because the banks block Metal2 to Metal4. Global placement therefore
fills each corridor, and 72 um (ten gcells) past each of its ends, to at most
40 % of its free area, and the limit is lifted before the cells are
legalized. Each bank output register is then set beside its read data pin,
in the second row from the pin halo, because under the limit the placer
spread some of them far from the pins, on the top's path of least slack.
The top must route globally with no overflow at its own placement seed and
at four others (``make seed-check``). Global routing keeps the upper layers
on their tracks at both levels: the router's last resort of routing them off
their tracks, at the least pitch that their rules allow, left one of the
other seeds two tracks over, where on its tracks it reached none (run 25
record).

10 Timing plan
==============

10.1 Corners and margins
------------------------

Setup is signed off at slow_1p08V_125C and hold also at fast_1p32V_m40C, with
extracted parasitics. The SRAMs have no view at -40 C, and their
fast_1p32V_m55C view stands in at the fast corner. The setup uncertainty is
0.25 ns and the hold uncertainty 50 ps in all modes, and all cells and nets get
a 5% derate, early and late.

Each level's wires are extracted once, with the kit's extraction rules, which
hold a single nominal model. Setup at the slow corner is timed with maximum RC
and hold at the fast corner with minimum RC, so the parasitics of each corner
are the nominal extraction with its capacitance unit (``*C_UNIT`` in the SPEF
header) scaled, as the sign-off command writes its own. Resistance is not
scaled. The scale of each corner is given in the following table, and the
hand-off's SPEF files (``make handoff``) are written with it.

======  ===========  ================
Corner  Wires        Capacitance unit
======  ===========  ================
slow    maximum RC   1.12 pF
typ     nominal      1 pF
fast    minimum RC   0.88 pF
======  ===========  ================

The layout flow reads its own extraction at the same scale at each corner, in
the repair on extracted wires, the timing ECO, the final timing, the lane's
views and the flat timing. The ECO's timing repair extracts with the slow
corner's capacitance. After that repair every driver is kept under 90% of its
capacitance and slew limits at the slow corner, and hold is met at both
corners on each corner's own capacitance. The 10% share covers single nets
that the flow's extraction reads lower than the sign-off's (down to 0.95 of
it on the lane), and the fill and antenna cells that come after the ECO.

10.2 Top ports
--------------

The top's port delays are given in the following table. They count from the
mean clock arrival at the port registers. Inputs are driven by sg13g2_buf_4 and
outputs are loaded with 20 fF.

===============  ========  =======================  =========================
Ports            Mode      Input and output delay   Reason
===============  ========  =======================  =========================
``smp_*``        func      3.1 ns                   Front end is adjacent
``cmd_*``        func      3.9 ns                   Processor across the die
``res_*``        func      3.9 ns                   Processor across the die
Other ports      func      3.9 ns
All ports        capture   10 ns
All ports        shift     10 ns
===============  ========  =======================  =========================

The ``smp_``, ``cmd_`` and ``res_`` signals are captured in or driven from
registers next to their ports.

10.3 SRAM read path
-------------------

The IHP SRAMs give read data 6.3 to 6.9 ns after the clock at the slow corner.
With the 5% late derate that is 7.25 ns, and the setup uncertainty leaves 0.32
ns of the period for the wire and the capture register's setup. Every SRAM
output therefore goes straight into a register at the macro's pins, and the
SRAM clock pins are clocked about 0.3 to 0.5 ns ahead of those registers. The
path into the SRAM gives up the same time, and with an address setup of up to
1.4 ns it still has over 5 ns for the logic in front of the macro.

10.4 Arithmetic
---------------

A full adder or multiplexer takes about 0.4 to 0.6 ns at the slow corner, and
a complex multiply does not fit one cycle together with the sum of its
products. The complex multiply of each butterfly therefore registers its
operands, its four partial products and their sums in three stages, and the
butterfly add takes a fourth. The twiddle table index is folded to its octant
entry a stage ahead of the table, so that the table's lookup starts from a
register. An AES round with its on-the-fly key step is about one cycle deep and
gets no extra stage unless placed timing asks for one.

10.5 Read loop
--------------

A lane's read request must return 64-bit data at its port within 7 cycles when
no other lane contends. The loop is counted from the edge that launches the
lane's request, as the following table shows.

=======  ========================================================  =======
Edge     Register                                                  Level
=======  ========================================================  =======
0        Lane's ``rd_valid`` and ``rd_addr`` output registers      lane
1        Per-lane request FIFO                                     top
2        Arbiter grant, bank samples the address                   top
3        Bank output register at the SRAM pins                     top
4        Crossbar return register beside the lane's port window    top
5        Lane's read-data register                                 lane
=======  ========================================================  =======

The loop takes 5 cycles, which leaves two of the limit of 7 for the single
budget revision. Each lane keeps at most 8 requests outstanding and the top
accepts 8 from each lane. Eight requests cover a loop of up to 8 cycles, so the
fused pass streams at one word a cycle when it does not contend.

10.6 Lane boundary
------------------

Each lane output is driven by a register and each lane input is captured by a
register, and the boundary holds no logic. Because each side sees the other one
cycle late, no lane interface uses a valid and ready handshake. A transfer is a
one-cycle pulse sent against a credit, as Picabo-ACQ Interfaces, section 3
specifies. The mirrored placements put all four port windows next to the hub.
The four boundary paths are therefore of similar length, and their risk is hold
on the short paths rather than setup.

The lane is hardened once, with one set of constraints and one port budget for
all four instances. The first budget gives each side of a boundary
register-to-register path half the period less half the setup uncertainty, with
zero minimum delays for hold. The assembly is then timed flat with extracted
parasitics of both levels at both corners, the budget is revised once from the
slack per instance and port, and the design closes with that revision. The
figures are kept in Search Lane Port Budget.

The top's layout stages time each lane against a budget view instead of the
lane's own timing view. In the budget view every port of a budgeted group
checks and drives as its group's maximum and minimum delay allow, counted
from the lane's mean clock arrival, with 50 ps in hand (250 ps on the
outputs' maximum delays, which the flat timing read up to 0.17 ns later than
the views), so that the top's
side of every port keeps the lane's budget wherever the top meets its own
timing. The lane's clock tree, pin loads and output slews stay as in its own
view. The groups that only the test modes time (``scan_en`` and ``rst_n``)
count their maximum delay from the tester's input delay of 10 ns, while the
top's layout times these inputs from the clock edge itself, so their budget
views check setup at the group's maximum less 10 ns, as well as hold at the
group's minimum. Extraction, the top's views, the flat timing and the
sign-off read the lane's own views.

The slow corner's early paths read a second budget view, whose outputs drive
at their earliest, because the top's capture clock trails the lanes most at
that corner and the earliest figure of ``hyp_credit`` is reached there. In
the layout's stages the top's ports count from a register of the top, which
arrives about 0.33 ns after the register near the mean of every register,
lanes included, that the flat timing and the lane budget count from at the
slow corner. The chain outputs, which the lanes drive straight, are
therefore timed 0.15 ns tighter in the layout than their port budget.

10.7 Reset and test timing
--------------------------

In functional mode ``rst_n`` reaches only the synchronizers' clear pins. It
gets a bound of one period instead of a port budget, and no removal check,
because the synchronizer handles the release. Under test the synchronizer is
bypassed, and ``rst_n`` is timed as an input on the scan clock. The top's
layout times ``rst_n`` from the clock edge, as it does the test controls,
so that its paths to the lanes keep the lane budget under test (section
10.6), and recovery and removal at the top's own registers are timed as
under test. Each timing exception in the constraints carries its reason
beside it.

10.8 Clock latency window
-------------------------

The lane budget counts from the lane's mean clock arrival at its registers
and is not revised again, so any change to either level's clock tree must
keep that arrival where the budget's margins allow. The window is set on the
offset between the lane's mean clock arrival and the top's, both read in the
functional flat timing (``make flat-timing``), at each corner and for each
instance. The offset of release 1.1 (the layouts of run 17) is the reference.

A lane that arrives later against the top delays every output on the top's
side and makes every input early on the lane's side. The least margins of
release 1.1 in that direction are 49 ps of maximum delay on ``scan_out``
(``func`` and ``capture``) and 114 ps of minimum delay on ``rst_n`` under
test. A lane that arrives earlier does the opposite, where the least margins
are 251 ps of maximum delay on ``scan_in`` and 248 ps of minimum delay on
``hyp_credit``. Maximum delays are read at the slow corner alone, so at the
fast corner only the minimum delays bind. Rounded inward to 10 ps, the
offset may therefore rise by 0.04 ns at the slow corner and by 0.11 ns at
the fast corner, and fall by 0.24 ns at both, from its release 1.1 value. The window
bounds only the clocks, so ``make check-budget`` still judges the whole
boundary, and ``make check-clock-window`` checks the window on the flat
reports, as the following table gives it (ns).

.. clock window, begin

============  ======  =============  ========  ========
Instance      Corner  Release 1.1    Lowest    Highest
============  ======  =============  ========  ========
``u_lane0``   slow    -0.376         -0.616    -0.336
``u_lane1``   slow    -0.377         -0.617    -0.337
``u_lane2``   slow    -0.396         -0.636    -0.356
``u_lane3``   slow    -0.396         -0.636    -0.356
``u_lane0``   fast    -0.144         -0.384    -0.034
``u_lane1``   fast    -0.144         -0.384    -0.034
``u_lane2``   fast    -0.148         -0.388    -0.038
``u_lane3``   fast    -0.150         -0.390    -0.040
============  ======  =============  ========  ========

.. clock window, end

A clock gate at the lane's root would add 0.22 to 0.33 ns at the slow
corner and leave this window, so the lane's gates sit below its boundary
registers (section 8.4). Both levels' trees are checked against the window
on the first clock-tree layout of each change, before the layout is closed.

11 Cycle budget
===============

The FFT engine issues one item, the two butterflies of four points, each
cycle. An item is loaded into the registers of the following table, counted
from the edge at which the working memories sample its read address.

=====  ==============================================================================
Edge   Registers loaded
=====  ==============================================================================
1      Working-memory read address
2      SRAM output registers, folded twiddle table entry with its swap and quadrant flags
3      Butterfly operands, twiddle table outputs
4      Four partial products of each complex multiply
5      Sums of the partial products with the rounding constant
6      Butterfly results
7      Working-memory write (the last inverse stage feeds the power unit instead)
=====  ==============================================================================

Forward and inverse stages follow each other without a gap, because no stage
reads a point within 256 cycles of the previous stage's read of it. Between
the last fused step and the first inverse item the engine waits 6 cycles, so
that the inverse pass reads only after the last fused write has landed. The
upper fused step of each ``k`` reads what its lower step wrote and comes at
least eight steps later.

The lane's budget for one block at ``BUTTERFLIES`` = 2 is given in the
following table. The pipeline drains for up to 15 cycles between passes, to
avoid reading a point that the previous stage has not yet written.

=================================================  ===========
Pass                                               Cycles
=================================================  ===========
Code load, four samples a cycle                    512
Forward FFT, stages 1 to 10                        5,120
Fused pass (stage 11, product, inverse stage 1)    1,024
Inverse FFT, stages 2 to 11                        5,120
Pipeline drain, 22 passes of up to 15 cycles       330
One block                                          12,106
=================================================  ===========

The fused pass runs the last forward stage, the product with the snapshot
spectrum shifted by the Doppler bin and the first inverse stage in one sweep,
at one bank word a cycle. Both stages have the twiddle ``W^0``, which leaves
the butterflies' multipliers free for the product. The pass requests four
consecutive bank words of one half of the spectrum and then four of the other
half. Lanes that meet on a bank then lose a few cycles rather than fall into a
round-robin convoy.

A hypothesis takes two blocks, about 24,200 cycles, plus code generation and
the result. The limits, which the testbench measures, are given in the
following table.

=========================  ===========================================================  ======
Figure                     Measured                                                     Limit
=========================  ===========================================================  ======
``block_cycles``           Half the cycles from START to the RESULT's last word, one    13,000
                           lane alone
``search_cycles``          From the accepted START to the last beat of the fourth       30,000
                           result, four hypotheses on any four Doppler bins, one a
                           lane
=========================  ===========================================================  ======

START is accepted at the handshake of its ``cmd_tlast`` beat. The limit of
``search_cycles`` is stated for any four bins. The testbench measures it on
bins 3, -70, 149 and 604 (run ``workload``), 0, 1, -7 and 1,023
(``spectrum``) and 24, -8, 200 and 1,000, equal modulo 8 (``convoy``), and the
workload with four equal bins, bins 0 to 3, bins 512 apart, bins 204 to 396 in
steps of 64 and two random sets takes 23,684 to 23,694 cycles (run 27 record).
No bound has been derived for every choice of bins. The four lanes of
the workload leave about 5,800 cycles for bank collisions, for the staggered
start of code generation (99 cycles a lane and block) and for the result
output. With ``BUTTERFLIES`` = 1 each FFT stage and the fused pass take twice
as long, and both limits double.

The shared transform runs once per snapshot with one butterfly, 22,528
butterflies for both blocks. It lies outside both figures. The sequencer
enters ``READY`` when it ends: a START whose last word is transferred 22,667
edges or more after the edge of the capture's last beat is accepted, and one
transferred earlier is refused with NOT_READY (run 27 record).

12 Power grid
=============

The layers of each level are listed in the following table.

===========  =====================  ======================================================
Level        Routing layers         Supply grid
===========  =====================  ======================================================
Lane         Metal1 to Metal5,      Metal1 rails, Metal5 straps across the SRAMs' Metal4
             TopMetal1              supply pins (VDD!, VDDARRAY!, VSS!), TopMetal1 straps
                                    as the lane's supply pins
Top          Metal1 to TopMetal2    TopMetal2 straps joined to the lanes' TopMetal1 pins,
                                    and the top's own grid in the spine
===========  =====================  ======================================================

The static IR drop limit of 3% per rail is shared as 1.5% for each level,
because the drops of the two levels add. Each level is analysed with ideal
supplies at the points where it is fed, as listed in the following table.

===========  ==================================================================
Level        Feed points
===========  ==================================================================
Top          Both ends of each TopMetal2 strap on the die edge, where the chip's
             core ring joins it (156 a rail)
Lane         The TopVia2 vias by which the top's TopMetal2 straps join the
             lane's TopMetal1 pins (390 for VDD and 420 for VSS in each
             instance)
===========  ==================================================================

Each grid reaches its Metal1 rails through via stacks of at most two cuts,
because wider stacks took most of the vertical tracks of every gcell that a
supply column crosses. The lane's TopMetal1 straps stand 107.52 um apart. At
the top each rail is fed at every fourth TopMetal1 column of its net (one in
215 um), the neighbouring rails at the columns between, and a rail piece that
would lose all its stacks keeps the one nearest its middle. Within the
corridors a rail is fed at every eighth column, because each stack there
also takes horizontal tracks from the nets that run the corridor's length.
Columns closer than two gcells (14.4 um) to a bank's edge at either end of a
corridor carry no stacks, because there the corridors' nets turn into the
hub and the end parts.

Every lane instance has the same number of feed points, and the lane is
analysed with those of ``u_lane0``. For each lane instance and rail, the top's
worst drop at that instance's feed points and the lane's own worst drop must
add up to no more than 3% of the supply. The grid stays within the DC current
density limits of the technology LEF. A TopMetal2 line wider than 5 um keeps 5
um from its neighbours wherever they run side by side for more than 50 um (rule
TM2.bR of the PDK), and this holds for power straps and rings too.

13 Test
=======

Scan is full. All flops but the spare flops of section 9.5 are scan flops,
and the chains are listed in the following table.

================  ===========  ===========================================
Level             Chains       Top-level ports
================  ===========  ===========================================
Top, own logic    4            ``scan_in[3:0]``, ``scan_out[3:0]``
Lane ``k``        4 each       ``scan_in[4k+7:4k+4]``, ``scan_out[4k+7:4k+4]``
================  ===========  ===========================================

Each chain has a port pair of its own, and ``scan_in`` and ``scan_out`` are 20
bits wide. The chains are ports of the RTL at both levels, and ``scan_out`` is
tied to 0 in the RTL of both until the chains are stitched: the lane's
``scan_out[3:0]`` and the top's own ``scan_out[3:0]``. The flops are swapped for their
scan versions after the floorplan, and the chains are stitched by location
after the first global placement. No chain ends on the first stage of a
synchronizer.

In ``shift`` mode ``scan_en`` forces the clock gates open and the scan
multiplexers onto their chain inputs. ``test_mode`` bypasses the reset
synchronizers and gives the tester direct control of the reset. The SRAMs are
not on the chains and their BIST inputs are tied off. The memories are
therefore reached only through their functional paths.

14 Verification
===============

A reference model, a SystemVerilog package bit-exact with sections 4 and 5, is
called by the self-checking top-level testbench. The model has a self-test,
which checks AES-128 against FIPS-197, Appendix C.1, the code groups against
single chips, the transform of a tone, a search of a synthetic signal, the loss
of section 6 for a residual offset, and the peak rules of section 4.6.

The testbench drives only the top's ports, instantiates the design once, and
ends each run with ``BENCH PASS`` or ``BENCH FAIL``. Its runs are selected by
``+test=NAME`` and are listed in the following table.

================  ==============================================================
Run               Content
================  ==============================================================
``workload``      Four hypotheses on unrelated Doppler bins, prints ``FIGURE search_cycles``
``single``        One hypothesis on one lane, prints ``FIGURE block_cycles``
``offset``        Residual code offset of a few hundred samples
``spectrum``      Doppler bin 0 and an odd bin, checks spectrum order in the banks
``dispatch``      More hypotheses than lanes on odd Doppler bins, back to back, every tag once
``backpressure``  ``res_tready`` low while all lanes finish, gaps on all streams, a second round 64 chips on
``peaks``         Split peak with a weaker second signal, peak at the phase wrap, six-largest case
``commands``      Malformed, early and unknown packets, then a good search
``convoy``        Doppler bins equal mod 8 on all four lanes, prints ``FIGURE search_cycles``
``reset``         Reset of minimum length in mid-traffic, transfer right after it
``recapture``     Release by START and by RELEASE, second capture, discarded samples
``stagger``       Lane 0's second block meets the first blocks of lanes 1 to 3, five requests
                  queued for lane 0 with a push and a pop together
================  ==============================================================

Each RESULT is compared field by field with the model, and each STATUS with the
rules of Picabo-ACQ Interfaces. Besides the testbench, a scan shift simulation
runs through each chain, and a four-state simulation checks that no control
output is unknown after reset.
