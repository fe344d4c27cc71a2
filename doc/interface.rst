.. ----------------------------------------------------------------------
.. interface.rst : what the qzpe block shows at its ports
.. ----------------------------------------------------------------------

======================
Qualicum-ZPE interface
======================

1 Block
=======

The block ``qzpe`` takes commands and file data on a 256-bit AXI4-Stream input,
reads the reference through a 256-bit AXI4 read master, and writes frames and
status replies on a 128-bit AXI4-Stream output. It has no register interface,
so its ports and replies are all that the chip sees of it.

The streams and the reference port follow the AMBA AXI4-Stream and AXI4
protocols. Only the rules that the block adds are written here.

2 Ports
=======

The top ports are listed below. Budgets are the delay outside the block,
counted from the mean clock arrival at the port registers, and apply in both
directions of an interface. All outputs are driven from registers.

==================  ===  =====  ============  =====  ==============
Port                Dir  Width  Clock         Edge   Budget
==================  ===  =====  ============  =====  ==============
``clk_core``        in   1                    south  middle of edge
``rst_core_n``      in   1      asynchronous  south
``clk_fab``         in   1                    north
``rst_fab_n``       in   1      asynchronous  north
``s_axis_tdata``    in   256    ``clk_core``  west   285 ps
``s_axis_tkeep``    in   32     ``clk_core``  west   285 ps
``s_axis_tlast``    in   1      ``clk_core``  west   285 ps
``s_axis_tuser``    in   1      ``clk_core``  west   285 ps
``s_axis_tvalid``   in   1      ``clk_core``  west   285 ps
``s_axis_tready``   out  1      ``clk_core``  west   285 ps
``m_axis_tdata``    out  128    ``clk_core``  east   320 ps
``m_axis_tkeep``    out  16     ``clk_core``  east   320 ps
``m_axis_tlast``    out  1      ``clk_core``  east   320 ps
``m_axis_tuser``    out  1      ``clk_core``  east   320 ps
``m_axis_tvalid``   out  1      ``clk_core``  east   320 ps
``m_axis_tready``   in   1      ``clk_core``  east   320 ps
``m_axi_araddr``    out  48     ``clk_fab``   north  500 ps
``m_axi_arlen``     out  8      ``clk_fab``   north  500 ps
``m_axi_arsize``    out  3      ``clk_fab``   north  500 ps
``m_axi_arburst``   out  2      ``clk_fab``   north  500 ps
``m_axi_arcache``   out  4      ``clk_fab``   north  500 ps
``m_axi_arprot``    out  3      ``clk_fab``   north  500 ps
``m_axi_arvalid``   out  1      ``clk_fab``   north  500 ps
``m_axi_arready``   in   1      ``clk_fab``   north  500 ps
``m_axi_rdata``     in   256    ``clk_fab``   north  500 ps
``m_axi_rresp``     in   2      ``clk_fab``   north  500 ps
``m_axi_rlast``     in   1      ``clk_fab``   north  500 ps
``m_axi_rvalid``    in   1      ``clk_fab``   north  500 ps
``m_axi_rready``    out  1      ``clk_fab``   north  500 ps
``scan_en``         in   1                    south  1.0 ns in shift
``scan_in``         in   18                   south  1.0 ns in shift
``scan_out``        out  18                   south  1.0 ns in shift
==================  ===  =====  ============  =====  ==============

``s_axis_tuser`` and ``m_axis_tuser`` are declared as one-bit vectors ``[0:0]``.
In ``shift`` both clock ports carry the 200 MHz scan clock and all ports have
the 1.0 ns budget.

3 Input stream
==============

3.1 Beats and packets
---------------------

Byte i of a beat is ``s_axis_tdata[8i+7:8i]``. A packet is a run of beats that
ends with ``tlast``. A packet with ``tuser[0]`` set is a command, and one with
``tuser[0]`` clear is a data packet.

A command is one beat with ``tlast`` set. If a command packet has more beats,
the first beat is the command and the rest are discarded, and the command is
executed without an error.

A data packet carries the file that the last ``ENCODE`` announced. Each beat
but the last carries 32 bytes whatever its ``tkeep``. The last beat carries
``popcount(tkeep)`` bytes, in byte lanes 0 upwards, so ``tkeep`` is expected to
be contiguous from lane 0 and only its count is used. A last beat with
``tkeep = 0`` carries no byte.

3.2 Draining
------------

Data beats that arrive while no ``ENCODE`` waits for data are accepted and
discarded, up to and including the beat with ``tlast``. This drains a packet
cut short by a reset or left over from a rejected command. It is not an error
and is not reported.

3.3 Flow control
----------------

``s_axis_tready`` is low while the core domain is in reset. The first beat of a
packet is taken only while no command runs, or while an ``ENCODE`` waits for its
data. The next command, or a data packet that no ``ENCODE`` waits for, is
therefore held with ``tready`` low until the running command has ended, which
is when its status reply has been taken by the output skid buffer. The output
skid buffer holds two beats. The data beats of a running ``ENCODE`` are
accepted at up to one beat a cycle, and ``tready`` falls while the block buffer
slot that the next beat needs is still in use (see section 9).

4 Commands
==========

4.1 Command beat
----------------

The fields of a command beat are listed below. Other bits are ignored.

==============  ========================================================================
Bits            Field
==============  ========================================================================
[7:0]           opcode, ``0x01`` ``LOAD``, ``0x02`` ``ENCODE``, ``0x03`` ``STATUS``
[15:8]          tag, returned in the reply
[111:64]        ``LOAD`` base address, 48 bits, a multiple of 32
[159:128]       ``LOAD`` reference length in bytes, or ``ENCODE`` file length in bytes
==============  ========================================================================

4.2 LOAD
--------

``LOAD`` loads a new reference of ``len`` bytes from address ``base``. It is
rejected with ``BAD_ARG`` when ``base`` is not a multiple of 32 or ``len`` exceeds
2,097,152, and nothing changes then. ``base + len`` must not exceed 2^48.

Otherwise the loaded length L is set to 0 first, so no reference is loaded
while the command runs. The match table is cleared in 256 cycles, and the
reference ``[base, base + len)`` is read and each of its split points is
inserted into the table. When all reads have returned, the load ends. If no
read returned an error response, L becomes ``len`` and the base is kept, and
the reply code is ``OK``. Otherwise L stays 0 and the reply code is
``READ_ERROR``. A ``LOAD`` with ``len = 0`` only clears the table, leaves L at 0
and replies ``OK``.

4.3 ENCODE
----------

``ENCODE`` encodes the next n bytes of the input stream against the loaded
reference and writes one frame. It is rejected with ``BAD_ARG`` when n exceeds
67,108,864. A rejected ``ENCODE`` writes no frame, only its reply, and the data
packet after it is drained.

Otherwise the data packet after the command carries the file. The frame is
written while the data arrives, and the reply follows the frame. The ends of
the data packet give the codes below.

==============================================================================  ============================  =========
Data packet                                                                     Frame covers                  Code
==============================================================================  ============================  =========
ends with ``tlast`` at exactly n bytes                                          n bytes                       ``OK``
ends with ``tlast`` before n bytes                                              the bytes received            ``SHORT``
reaches n bytes before its last beat (a last beat with ``tkeep = 0`` included)  n bytes, the rest discarded   ``LONG``
passes n bytes in its last beat                                                 n bytes, the rest discarded   ``LONG``
is replaced by a command packet                                                 no byte                       ``SHORT``
==============================================================================  ============================  =========

The bytes past n are discarded up to and including the beat with ``tlast``.
``tuser[0]`` must be equal on all beats of a packet.

In the last case the command beat is taken at once, and the command runs
after the ``ENCODE`` reply has been written. An ``ENCODE`` with ``n = 0`` takes
no data packet and writes a frame of one empty raw block marked last.

With no reference loaded, ``ENCODE`` makes no probe and writes all blocks as
raw blocks.

4.4 STATUS
----------

``STATUS`` replies at once, after all earlier commands have ended. It changes
nothing.

4.5 Unknown opcodes
-------------------

A command with any other opcode changes nothing and is answered with the code
``BAD_OPCODE``.

4.6 Order
---------

Commands run one at a time in the order in which they arrive. Each command
gives one reply, and an accepted ``ENCODE`` gives its frame before its
reply. ``LOAD``, ``STATUS`` and rejected commands give only a reply.

5 Output stream
===============

Byte i of a beat is ``m_axis_tdata[8i+7:8i]``. A frame is one packet with
``tuser[0]`` clear. Its bytes are packed with no gaps, each beat but the last
has ``tkeep = 16'hFFFF``, and the last beat has ``tkeep = (1 << count) - 1`` for
its count of bytes. A status reply is a packet of one beat with ``tuser[0]``
set, ``tlast`` set and ``tkeep = 16'hFFFF``. A reply does not fall inside a frame.
The frame format is given in the specification, section 6.

``m_axis_tvalid`` stays high and the beat stays stable until ``m_axis_tready``
takes it. Back-pressure on the output holds the encoder, and through the
block buffer it holds the input stream.

6 Status reply
==============

6.1 Fields
----------

The fields of a reply are listed below. Release 1.0 returned 0 in bits
[127:112] for every command.

==========  ===============  =============================================================
Bits        Field            Contents
==========  ===============  =============================================================
[7:0]       opcode           ``0x80 | opcode`` of the command
[15:8]      tag              tag of the command
[23:16]     code             result code of section 6.2
[31:24]     flags            bit 0 set when a reference is loaded after the command,
                             bits 7:1 are 0
[63:32]     count            ``LOAD`` entries inserted, ``ENCODE`` frame bytes, ``STATUS`` L
[95:64]     second count     ``LOAD`` 0, ``ENCODE`` sequences in the frame, ``STATUS`` frames
[111:96]    errors           ``LOAD`` and ``ENCODE`` read errors, ``STATUS`` 0
[127:112]   block count      ``ENCODE`` compressed blocks, ``LOAD`` and ``STATUS`` 0
==========  ===============  =============================================================

The opcode field is ``0x81``, ``0x82`` or ``0x83`` for the three commands. A
``LOAD`` that does not end ``OK`` reports 0 entries, and a rejected command
reports 0 in all counts. The frame count of ``STATUS`` counts the
frames written since the last reset, in 32 bits. The errors field saturates at
65,535. For ``LOAD`` it counts the bursts that returned at least one beat with
an error response. For ``ENCODE`` it counts the matches that end on a byte of
an errored beat (section 7.4).

The block count of ``ENCODE`` is the number of blocks of the frame that are
written as compressed blocks, which are the blocks of 16 KiB, or the shorter
last block, with at least one sequence (specification, section 6). Raw blocks,
including the empty block of a file of 0 bytes, are not counted. A file of the
largest length of section 4.3 has 4,096 blocks, so the count does not saturate.

6.2 Result codes
----------------

The result codes and their effects are listed below.

====  ==============  ==============================================================================
Code  Name            Meaning and effect
====  ==============  ==============================================================================
0     ``OK``          the command completed
1     ``BAD_OPCODE``  unknown opcode, nothing changed
2     ``BAD_ARG``     ``LOAD`` base not a multiple of 32 or length over 2 MiB, or ``ENCODE`` length
                      over 64 MiB, nothing changed, no frame, the following data packet is drained
3     ``READ_ERROR``  a ``LOAD`` read returned an error response, no reference is loaded
4     ``SHORT``       the data packet ended before n bytes, the frame covers the bytes received
5     ``LONG``        the data packet went on past n bytes, or had a beat after the one that
                      reached n bytes, the frame covers n bytes and the rest of the packet is
                      discarded
====  ==============  ==============================================================================

An ``ENCODE`` whose reads returned errors still replies ``OK``, ``SHORT`` or
``LONG`` by its data packet, and its frame is valid.

7 Reference port
================

7.1 Reads
---------

The reference port has the read address and read data channels of AXI4 only.
Its fixed fields are listed below.

==================  ============  ==================================
Signal              Value         Meaning
==================  ============  ==================================
``m_axi_arsize``    ``3'd5``      32-byte beats
``m_axi_arburst``   ``2'b01``     INCR
``m_axi_arcache``   ``4'b0011``   normal, non-cacheable, bufferable
``m_axi_arprot``    ``3'b000``    data, secure, unprivileged
==================  ============  ==================================

All reads use one ID, so the port has no ID signals and the fabric returns
read data in order. Addresses are multiples of 32. A burst has 1 to 16
beats (``arlen`` 0 to 15) and does not cross a 4 KiB address boundary. A request
that would cross one is split there into two bursts.

Each read lies inside the loaded reference, from ``base`` to
``base + align32up(L)``, where ``align32up`` rounds up to a multiple of 32.
During a ``LOAD`` the bound is the new reference, ``base + align32up(len)``.
With no reference loaded and no ``LOAD`` running, the block issues no read.

7.2 Load reads
--------------

A ``LOAD`` reads the beats from ``base`` to ``base + align32up(len)`` in
increasing order. A burst ends after 16 beats, at a 4 KiB boundary or at the
last beat, whichever comes first.

7.3 Encode reads
----------------

During an ``ENCODE`` the extend engines read the reference around each
candidate in bursts of up to 512 bytes, with further bursts below for the
backward compare and ahead for the forward compare. Their order and number
depend on timing and are free. They follow the rules of section 7.1.

7.4 Error responses
-------------------

The response of each beat is taken on its own. A beat whose ``rresp`` is
``SLVERR`` (``2'b10``) or ``DECERR`` (``2'b11``) is an errored beat, and its data is
not used.

During a ``LOAD`` an errored beat makes the reply ``READ_ERROR`` and leaves no
reference loaded.

During an ``ENCODE`` the bytes of an errored beat compare as unequal, in both
directions, so an extension stops at the first such byte that it reaches. The
match is kept as cut there if it still has 32 bytes after clipping, and the
frame stays valid because no kept match rests on an errored beat. A candidate
is not dropped for an error, because a long match is held, and blocks are
finished on it, while its forward compare still runs.

The reply counts the candidates that the selection examines (not skipped, with
a table hit) whose match ends on an errored byte. That is the case when the
forward compare stops on such a byte, or when the backward compare stops on
one at a file position at or above the pending literal start E. For a
candidate that the lazy choice drops, a forward stop counts only when it lies
below the end of the current block, since the compare past that end is not
needed for the choice. Bytes that no
compare reaches have no effect, whether they were read or not, so the frame
and the reply depend only on the data and on the addresses of the errored
beats.

A command ends only after all reads that it issued have returned, including
reads whose data was not needed.

8 Scan ports
============

``scan_en`` is held at 1 in ``shift`` and at 0 in ``func``. It is the test enable of
all clock gates. ``scan_in[17:0]`` and ``scan_out[17:0]`` are the ends of the 18
chains. Chains 0 to 15 are on ``clk_core`` and chains 16 and 17 on ``clk_fab``.
The chains are stitched by the layout flow, and in the RTL ``scan_out`` is tied
low and ``scan_in`` is unused.

9 Requests that meet
====================

The cases in which two requests can meet on one address or resource are
listed below with their outcome.

=========================================  =====================================================================
Case                                       Outcome
=========================================  =====================================================================
Two inserts to one table row               the later one waits until the earlier one has written the row, so
                                           inserts are applied in increasing reference position
Insert and probe on one table row          cannot happen, because inserts run only during ``LOAD``, probes only
                                           during ``ENCODE``, and a ``LOAD`` ends after its last insert
Table clear and insert                     the clear of 256 rows ends before the first insert
Two lanes probe one bank in one cycle      one read serves both if bucket and tag are equal, otherwise the
                                           lower position goes first and the scanner enters the word again
                                           from the other one, so no probe is dropped
Four requesters on one buffer bank         fixed priority per bank, the writer first, then the literal reader,
                                           the engines in round robin and the scanner, and a request that
                                           loses is made again in the next cycle
Read and write of one buffer word          a reader that asks for the word in the cycle of its write loses the
                                           bank to the writer and reads the written word in the next cycle, and
                                           a slot is rewritten only after it is released
Two equal tags in one bucket               the newest entry is the candidate
Two candidates at one position             cannot happen, because a position is probed once and gives at
                                           most one candidate
Two candidates at one offset               the later one issues no read and takes the earlier one's result,
                                           with the start clipped to its own block start, unless the earlier
                                           one ends at or below it, in which case it is extended on its own
Engines on the reference port              requests are served in round robin and issued in order, and each
                                           engine gets its data in the order of its requests
Read data on the reference port            returns in address order, on one ID
Command beat while ``ENCODE`` runs         held with ``tready`` low until the ``ENCODE`` reply has been taken
Command beat while data is awaited         ends the data with ``SHORT`` and runs after the reply
Frame and reply on the output              the reply follows the frame's last beat
Selector and encoder on a sequence memory  the selector writes a slot only after the encoder has freed it
Writer and readers on a buffer slot        block b + 2 is written only after block b has been released by the
                                           frame writer and the match side, and ``s_axis_tready`` falls meanwhile
Load reads and engine reads                cannot meet, because engines read only during ``ENCODE``
=========================================  =====================================================================

Where the table gives no order, as for the order in which engines finish or
in which encode reads are issued, the order is free, and the frame does not
depend on it.

10 Reset at the ports
=====================

The behaviour of each reset as seen at the ports is listed below. Minimum
lengths, synchronizer latencies and their derivation are given in the
specification, section 3.

======================  ===================================================  ============================================
Port                    While ``rst_core_n`` alone is low                    While ``rst_fab_n`` is low
======================  ===================================================  ============================================
``s_axis_tready``       low within 3 ``clk_core`` cycles                     low within 3 ``clk_core`` cycles
``m_axis_tvalid``       low within 3 ``clk_core`` cycles                     low within 3 ``clk_core`` cycles
``m_axi_arvalid``       held for an address being presented until it is      low within 3 ``clk_fab`` cycles
                        taken, then low
``m_axi_rready``        high from the 4th ``clk_fab`` edge while data of     low within 3 ``clk_fab`` cycles
                        earlier reads is discarded
======================  ===================================================  ============================================

A reset of either kind must last at least 8 cycles of ``clk_core`` and 8 cycles
of ``clk_fab``. After it, no reference is loaded, no command is running, the
frame count is 0, and the rest of a data packet cut by the reset is drained.
The source must not send the rest of a command packet cut by the reset, since
its next beat would run as a command. After a core reset alone, the fabric
port issues no new address until all reads issued before the reset have
returned, so the first read after the reset receives the data that it asked
for.

``s_axis_tready`` rises at most 8 ``clk_core`` cycles after the later of the two
resets rises at the port. The block raises it within 5 cycles. A beat offered in the first cycle after a reset
ends is taken when ``tready`` rises, as the first beat of a packet. A frame or
reply cut by a reset is not completed, and the receiver must discard a packet
that ends without ``tlast``.

11 Visible state
================

The block has no registers that the chip can read or write. The state that
shows in its replies and frames is listed below with its value after reset.

=====================  ===============  ==============================================
State                  After reset      Changed by
=====================  ===============  ==============================================
Loaded length L        0                ``LOAD``
Reference base         none             ``LOAD``
Frame count            0                each ``ENCODE`` that writes a frame
Repeat offsets         1, 4, 8          each sequence, set again at each frame start
Match table            no valid entry   ``LOAD``, which clears it first
=====================  ===============  ==============================================
