=====================
Picabo-ACQ Interfaces
=====================

1 Interfaces
============

Picabo-ACQ talks to the receiver through three 32-bit AXI4-Stream ports:
``smp_`` for samples from the front end, ``cmd_`` for command packets from the
navigation processor, and ``res_`` for result and status packets to it. Inside,
the top level and each search lane exchange hypotheses, chips, bank reads and
results over four credit interfaces, ``hyp_``, ``code_``, ``rd_`` and ``pk_``.

The design has no register map. Its state as seen from the host is the phase of
the sequencer, the key table and the hypothesis list, all written by command
packets, as the following table lists.

===================  ==============================================  =========================
State                Written by                                      After reset
===================  ==============================================  =========================
Phase                Samples, START, RELEASE, end of a search        ``IDLE``
Key table            KEY, one slot ``{valid, sat, key}`` at a time   4 slots, none valid
Hypothesis list      LIST, replaced whole                            Empty
===================  ==============================================  =========================

The phases and the snapshot life cycle are described in Picabo-ACQ
Specification, section 7.

2 Top-level ports
=================

2.1 Port list
-------------

All ports of ``picabo_acq`` sit on the west edge of the die. The ports are
listed in the following table.

================  =====  =====  ======================================================
Port              Dir    Width  Function
================  =====  =====  ======================================================
``clk``           in     1      Clock, 128 MHz in functional mode
``rst_n``         in     1      Reset, active low, asynchronous assert
``test_mode``     in     1      1 bypasses the reset synchronizers for test
``scan_en``       in     1      1 selects scan shift
``scan_in``       in     20     Scan chain inputs, [3:0] top, [4k+7:4k+4] lane ``k``
``scan_out``      out    20     Scan chain outputs, split as ``scan_in``
``smp_tdata``     in     32     Four samples, section 2.2
``smp_tvalid``    in     1      Sample beat valid
``smp_tuser``     in     1      First beat of a snapshot
``smp_tready``    out    1      Sample beat accepted
``cmd_tdata``     in     32     Command word, section 4.1
``cmd_tvalid``    in     1      Command word valid
``cmd_tlast``     in     1      Last word of a command packet
``cmd_tready``    out    1      Command word accepted
``res_tdata``     out    32     Result or status word, section 4.4
``res_tvalid``    out    1      Result or status word valid
``res_tlast``     out    1      Last word of a result or status packet
``res_tready``    in     1      Result or status word accepted
================  =====  =====  ======================================================

The three streams follow AXI4-Stream. A beat is transferred in a cycle in which
both ``tvalid`` and ``tready`` are 1. The ``smp_``, ``cmd_`` and ``res_``
signals are registered next to their ports.

2.2 Sample beats
----------------

A beat carries four consecutive samples, byte ``i`` holding sample ``i`` of the
beat with sample 0 the earliest. Each sample is a pair of 4-bit two's
complement values from -8 to 7, packed as the following table shows.

===============================  ================
Bits of ``smp_tdata``            Content
===============================  ================
``[8i+3 : 8i]``                  I of sample ``i``
``[8i+7 : 8i+4]``                Q of sample ``i``
===============================  ================

``smp_tuser`` = 1 marks the first beat of a snapshot, and that beat holds
samples 0 to 3 of block 0. A capture takes 1,024 beats. The live rate of 2.048
Msps is one beat every 250 cycles, while the capture writer takes one beat
every 4 cycles at most.

3 Lane ports and credits
========================

3.1 Port list
-------------

The signal ports of ``search_lane`` sit in one window on one edge of the lane.
Each lane output is driven by a register and each lane input is captured by a
register. The ports are listed in the following table. While the lane is in
reset all its outputs are 0.

===================  =====  =====  =========================================================
Port                 Dir    Width  Function
===================  =====  =====  =========================================================
``clk``              in     1      Clock
``rst_n``            in     1      Reset, driven directly from the top's ``rst_n``
``test_mode``        in     1      1 bypasses the reset synchronizer
``scan_en``          in     1      1 selects scan shift
``scan_in``          in     4      Scan chain inputs
``scan_out``         out    4      Scan chain outputs
``hyp_valid``        in     1      One-cycle pulse, new hypothesis
``hyp_doppler``      in     11     Doppler bin ``d``, two's complement, used mod 2,048
``hyp_tag``          in     8      Tag of the hypothesis
``hyp_credit``       out    1      One-cycle pulse, lane free again
``code_valid``       in     1      One-cycle pulse, 32 chips
``code_chips``       in     32     Bit ``k`` is chip ``k`` of the beat, bit 0 the earliest
``code_credit``      out    1      One-cycle pulse, one group of 4 beats consumed
``rd_valid``         out    1      One-cycle pulse, bank read request
``rd_addr``          out    11     Snapshot word 0 to 2,047 (bank ``addr[1:0]``, row ``addr[10:2]``)
``rd_data_valid``    in     1      One-cycle pulse, 64-bit word returned
``rd_data``          in     64     Returned word
``pk_valid``         out    1      One-cycle pulse, result
``pk_tag``           out    8      Tag of the hypothesis
``pk_phase``         out    11     Code phase of the main peak
``pk_peak``          out    17     Summed power at the main peak
``pk_second``        out    17     Summed power at the second peak
``pk_credit``        in     1      One-cycle pulse, result slot free again
===================  =====  =====  =========================================================

One Doppler bin is 1 kHz (2.048 MHz over 2,048 points).

3.2 Credit protocols
--------------------

Because each side of the boundary sees the other one cycle late, no lane
interface uses a ready signal. A transfer is a one-cycle valid pulse with its
data in the same cycle, and the sender sends one only while it holds a credit.
The receiver returns each credit by a one-cycle pulse. After reset the sender
holds the initial credits. The interfaces are listed in the following table.

==========  ===========  =========================================  ==========================================  =============
Interface   Direction    Transfer                                   Credit returned                             Initial
==========  ===========  =========================================  ==========================================  =============
``hyp_``    top to lane  One hypothesis (Doppler bin, tag)          After the lane's result has gone out on     1 per lane
                                                                    ``pk_``
``code_``   top to lane  One beat of 32 chips, 4 beats a group      When the lane has consumed one group        2 groups per
                                                                                                                lane
``pk_``     lane to top  One result                                 When the result writer's slot for that      1 per lane
                                                                    lane is free again
``rd_``     lane to top  One read request, data returned in order   No credit wire                              8 requests
==========  ===========  =========================================  ==========================================  =============

A lane holds one hypothesis at a time. For each hypothesis the top sends
exactly 64 code beats after its ``hyp_valid`` pulse, the 8 groups of block 0
and then the 8 groups of block 1 (Picabo-ACQ Specification, section 5.2). The
lane buffers two groups and returns a ``code_credit`` each time it has taken
the four beats of one group into its code load.

The lane keeps at most 8 read requests outstanding, counting a request from its
``rd_valid`` pulse until its ``rd_data_valid`` pulse. The top's request FIFO
for each lane is 8 deep. It cannot overflow, and no credit wire is needed. Read
data returns to each lane in the order of its requests. A lane reads only while
it runs a hypothesis, which happens only in ``SEARCH``.

When a lane has finished a hypothesis it sends ``pk_valid`` as soon as it holds
its ``pk_`` credit, then pulses ``hyp_credit``. The top returns ``pk_credit``
when the result writer has taken the result out of the lane's slot, at the
latest when the RESULT packet's last word has been accepted on ``res_``.

4 Packets
=========

4.1 Command packets
-------------------

A command packet is a sequence of 32-bit words on ``cmd_`` ending at the word
with ``cmd_tlast`` = 1. Word 0 is the header, and ``header[31:24]`` is the
type. Header bits that a type does not use are ignored. The types are listed in
the following table.

======  ===========  ======================  ===================================  ================================
Type    Name         Length (words)          Header fields                        Body
======  ===========  ======================  ===================================  ================================
0x01    KEY          5                       ``[13:8]`` sat, ``[1:0]`` slot       Key bytes 0 to 15 in words 1 to 4
0x02    LIST         1 + 3 x count           ``[4:0]`` count, 1 to 16             Three words per entry
0x03    START        1                       ``[0]`` release                      None
0x04    RELEASE      1                       None                                 None
======  ===========  ======================  ===================================  ================================

The key is stored in FIPS-197 byte order. Word 1 holds key bytes 0 to 3 with
byte 0 in bits [31:24], and word 4 holds bytes 12 to 15 with byte 15 in bits
[7:0]. A LIST entry takes three words, laid out as the following table shows.
Bits of ``e0`` that are not listed are ignored.

=======  ===========  ========================
Word     Bits         Field
=======  ===========  ========================
``e0``   ``[31:24]``  Tag
``e0``   ``[21:16]``  Satellite
``e0``   ``[10:0]``   Doppler bin, two's complement
``e1``   ``[31:0]``   Epoch
``e2``   ``[31:0]``   Start chip
=======  ===========  ========================

The length of a LIST packet is computed from the count field of its header,
also when that count is out of range. START with ``release`` = 1 returns the
sequencer to ``IDLE`` when the search ends. RELEASE discards the snapshot and
returns the sequencer to ``IDLE`` at once.

4.2 Rejections
--------------

A packet that breaks a rule is rejected, and one STATUS packet reports it. A
rejected packet has no effect, except that a LIST rejected with BAD_LENGTH
leaves the hypothesis list empty unless its header came in ``SEARCH`` (section
5.1). Its entries are stored as they arrive, and the length is known to be
wrong only at its last word. A packet whose
``cmd_tlast`` comes later than its length is discarded up to and including that
word. The reasons are listed in the following table.

======  ================  ===================================================================
Code    Reason            Raised when
======  ================  ===================================================================
0x01    BAD_LENGTH        ``cmd_tlast`` comes earlier or later than the type's length
0x02    BAD_TYPE          The type is not 0x01 to 0x04
0x03    BAD_COUNT         A LIST count is 0 or over 16
0x04    NOT_READY         START or RELEASE in ``IDLE``, ``CAPTURE`` or ``TRANSFORM``
0x05    BUSY              KEY, LIST, START or RELEASE in ``SEARCH``
0x06    KEY_ABSENT        At dispatch, an entry whose satellite has no valid key slot
======  ================  ===================================================================

When several reasons apply, the first in the order BAD_TYPE, BAD_LENGTH,
BAD_COUNT, BUSY, NOT_READY is reported. A packet is judged in the phase in
which its header is accepted, and its STATUS becomes pending when the parser
acts on its last word (section 7.3). A search can begin only at the last word
of a START, so a packet that begins during a search is rejected with BUSY even
if the search ends before its last word. KEY_ABSENT is raised by the
dispatcher, not by the parser. The entry gets no lane and no RESULT, and the
search goes on with the next entry.

4.3 Key table
-------------

The key table has four slots, each ``{valid, sat, key}``. An accepted KEY
writes slot ``slot``, sets it valid and replaces whatever the slot held. A
hypothesis uses the valid slot whose satellite matches the hypothesis. If two
or more valid slots hold the same satellite, the lowest-numbered slot is used,
whatever the order in which they were written. A KEY in ``SEARCH`` is rejected
with BUSY, also for a slot that the running search uses, and the keys cannot
change under a search. A slot stays valid until it is overwritten or the design
is reset.

4.4 Result packets
------------------

The result writer sends two packet types on ``res_``, laid out as the following
table shows. ``res_tlast`` is 1 on the last word of each.

===========  ======  ===================================================================
Packet       Word    Layout
===========  ======  ===================================================================
RESULT       w0      ``{8'h81, tag[7:0], 5'b0, phase[10:0]}``
RESULT       w1      ``{15'b0, peak[16:0]}``
RESULT       w2      ``{15'b0, second[16:0]}``, last word
STATUS       w0      ``{8'h82, reason[7:0], type[7:0], tag[7:0]}``, last word
===========  ======  ===================================================================

In a STATUS, ``type`` is the type byte of the rejected packet, or 0x02 for
KEY_ABSENT. ``tag`` is the entry's tag for KEY_ABSENT and 0 for the other
reasons. Tags are not checked for uniqueness. A host that wants to tell results
apart gives each entry a different tag.

5 Behaviour by phase
====================

5.1 Commands
------------

The outcome of each packet type in each phase is given in the following table,
for a packet whose length and count are correct. BAD_LENGTH, BAD_TYPE and
BAD_COUNT apply in all phases, ahead of BUSY and NOT_READY.

============  ===========  ===========  ===========  ==================  =============
Packet        IDLE         CAPTURE      TRANSFORM    READY               SEARCH
============  ===========  ===========  ===========  ==================  =============
KEY           accepted     accepted     accepted     accepted            BUSY
LIST          accepted     accepted     accepted     accepted            BUSY
START         NOT_READY    NOT_READY    NOT_READY    accepted, SEARCH    BUSY
RELEASE       NOT_READY    NOT_READY    NOT_READY    accepted, IDLE      BUSY
Other type    BAD_TYPE     BAD_TYPE     BAD_TYPE     BAD_TYPE            BAD_TYPE
============  ===========  ===========  ===========  ==================  =============

An accepted LIST replaces the whole list, which persists across searches and
releases until a reset, the next accepted LIST or a LIST rejected with
BAD_LENGTH. A LIST rejected with BAD_COUNT leaves the current list as it was,
because that reason is decided at the header. A LIST whose header came in
``SEARCH`` leaves the list as it was, whatever its reason, BAD_LENGTH included.
A START searches the whole current list. A START on an empty list, after reset
or after a LIST rejected with BAD_LENGTH, ends the search at once with no
packet: the sequencer stays in ``READY``, or with the release flag returns to
``IDLE``, and a header transferred at the next edge is judged in that phase.
Outside reset, ``cmd_tready`` is 0 only while a STATUS from the parser is
pending, and in the first cycle that the STATUS stands on ``res_``. It falls
at the edge after the parser acts on a rejected packet's last word. Such a
word can wait in the parser for the parser's STATUS slot, and ``cmd_tready``
stays 0 while it waits, so every other word is acted on in the cycle after
the edge that transfers it, whatever was sent ahead of it. A host that holds
``res_tready`` low can therefore stall ``cmd_``. No command word is lost.

5.2 Samples
-----------

``smp_tready`` is 1 outside reset, except while the capture writer stores a
beat, which holds it at 0 for the 3 cycles after each stored beat. What happens
to an accepted beat in each phase is given in the following table.

=============  =====================================================================
Phase          Accepted beat
=============  =====================================================================
``IDLE``       Discarded, unless ``smp_tuser`` = 1, which starts ``CAPTURE`` with this beat
``CAPTURE``    Stored as the next four samples, ``smp_tuser`` ignored
``TRANSFORM``  Discarded
``READY``      Discarded
``SEARCH``     Discarded
=============  =====================================================================

In ``CAPTURE`` the writer makes four byte writes to one bank for each beat and
accepts at most one beat every 4 cycles. A new capture can begin only after the
snapshot has been released, at the next beat with ``smp_tuser`` = 1. A beat is
judged in the phase that a header transferred at the same edge would meet on
``cmd_``: a beat transferred at the same edge as the last word of a RELEASE, or
of a START that ends at once with its release flag, is judged in ``READY``, and
a beat at any later edge in ``IDLE``, whatever packets were sent ahead of the
command (section 5.1).

6 Reset
=======

The design has one clock and one reset, and no part of it can be reset alone.
The top's ``rst_n`` drives the lanes' ``rst_n`` ports directly. The minimum
assertion is given in Picabo-ACQ Specification, section 8.2.

While its logic is in reset, no port accepts a transfer. ``smp_tready``,
``cmd_tready`` and ``res_tvalid`` are 0, and all lane outputs are 0, which
keeps transfers from crossing the lane boundary. A reset has the following
effects:

* The sequencer returns to ``IDLE``. A capture, transform or search in progress
  is abandoned, and no RESULT or STATUS is sent for it.
* All key slots become invalid and the hypothesis list becomes empty.
* Credits return to their initial values, and no read is outstanding.
* A command packet partly received is discarded without a STATUS.
* A packet partly sent on ``res_`` is cut off, and the host must discard a
  packet that a reset has cut short.
* The banks and the other SRAMs keep their contents, but a snapshot can be
  searched again only after a new capture and transform.

Each level releases its logic at the second rising edge of ``clk`` after
``rst_n`` rises, when its synchronizer's second stage captures the high level.
In ``test_mode`` the release follows ``rst_n`` directly. A beat on ``smp_`` or
a word on ``cmd_`` offered from the first cycle after ``rst_n`` rises is
accepted in the first cycle in which its ``tready`` is 1, and is handled as in
any other cycle. ``smp_tready`` and ``cmd_tready`` first rise at the first
rising edge after the release, which is the third after ``rst_n`` rises, or the
first in ``test_mode``.

The synchronizers of a lane and of the top resolve the release separately, and
the two levels can leave reset one cycle apart. This is harmless, because the
top sends a lane nothing before ``SEARCH`` and each sender already holds its
initial credits.

7 Shared resources and order
============================

7.1 Snapshot banks
------------------

The capture writer, the shared transform and the lanes use the banks in
different phases and cannot meet. In ``SEARCH`` the arbiter keeps one request
FIFO per lane and grants each bank, each cycle, to one of the lanes whose FIFO
head targets that bank, in round-robin order. A FIFO pops its head when it is
granted. Each lane's data therefore returns in its request order, and a lane
waits for at most three other grants of the bank it requests. The order in
which different lanes are served is free.

7.2 Lane dispatch
-----------------

List entries are dispatched in list order. Each entry goes to the
lowest-numbered lane that holds a ``hyp_`` credit, and waits while no lane
holds one. An entry whose key is absent gets its STATUS when its turn comes, so
it may wait behind an entry that waits for a lane. A lane's results therefore
come in the order in which its hypotheses were dispatched. The code generator
serves the lanes that hold a code credit in round-robin order, and the order
between lanes is not visible at the ports.

7.3 Result order
----------------

Packets on ``res_`` never interleave. They go out in the order in which they
became pending. A lane's RESULT becomes pending when its ``pk_valid`` arrives,
a parser STATUS when the parser acts on the rejected packet's last word, which
can wait for the STATUS slot (section 5.1), and a KEY_ABSENT STATUS when the
dispatcher reaches the entry. Packets that become pending in the same cycle go
out in the following order: the parser's STATUS, then the dispatcher's STATUS,
then the RESULTs of lanes 0 to 3.

From this, parser statuses keep the order of the rejected packets, KEY_ABSENT
statuses keep list order, and each lane's results keep dispatch order. The
order between these sources depends on timing and is free as far as the host is
concerned. Each list entry yields one RESULT or one KEY_ABSENT STATUS, and the
host knows that a search has ended when it has counted them.
