.. ----------------------------------------------------------------------
.. spec.rst : Qualicum-ZPE block specification
.. ----------------------------------------------------------------------

==========================
Qualicum-ZPE specification
==========================

1 Design
========

Qualicum-ZPE is a Zstandard patch encoder with long-distance match search.
It is one of five compression engines of a backup and replication offload
chip, and it encodes a changed file against its previous version. The
previous version is called the reference. The block writes one Zstandard
frame for each file, and the frame decodes with the reference given to the
decoder as a raw-content prefix.

The reference, up to 2 MiB, is read over the reference port and hashed into
the match table. The new file, up to 64 MiB, then arrives on the input stream
and is taken in blocks of 16 KiB. The scan lanes roll a gear hash over the
file, eight bytes a cycle, and probe the table at content-defined split
points. The extend engines verify each hit against the reference bytes and
extend it in both directions. The match selector keeps the longer of two
successive matches and writes the sequences of each block. The sequence
encoder builds FSE tables from the block's code histograms and writes the
block with raw literals to the output stream.

The block is one flat level named ``qzpe`` with the top module ``qzpe``. It is
built on ASAP7 for 1.5 GHz at the slow corner (SS, 0.63 V, 100 C), and the
same layout serves the chip's slower bin at 1.4 GHz.
The main figures are listed below.

=============================  ==============================================
Item                           Value
=============================  ==============================================
Core clock ``clk_core``        1.5 GHz (666 ps); 1.4 GHz (714 ps) in the
                               chip's slower bin
Fabric clock ``clk_fab``       1.0 GHz, asynchronous to ``clk_core``
Scan shift clock               200 MHz on both clock ports
Reference length               0 to 2,097,152 bytes (2 MiB)
File length                    0 to 67,108,864 bytes (64 MiB)
Block size                     16,384 bytes
Match table                    8,192 entries in 2,048 buckets of four
Scan lanes ``LANES``           8
Extend engines ``ENGINES``     4
Standard cells                 about 112,800 after synthesis
Registers                      about 26,600 after synthesis
SRAM macros                    16 ``fakeram_256x128``, 2 ``fakeram_256x64``
Core                           340.85 um by 213.03 um
=============================  ==============================================

The block stays flat, because levels would only add timing budgets between
them on paths that cross the whole core.

2 Sizing
========

2.1 Lanes and engines
---------------------

The parameter ``LANES`` is the number of file bytes hashed in a cycle and sets
the size of the block. It is 8 by default and may be set to an even value from
4 to 10. The number of extend engines is ``ENGINES = LANES/2``, and both are
passed down from the top. The memories do not depend on ``LANES``, and all
units are at full size.

``LANES`` is 8, because the limit of 2,100 cycles for an unmatched block
(section 2.2) needs eight bytes a cycle. Four lanes would take about a third
of the cells off, but they would scan an unmatched block in more than 4,096
cycles. At ``LANES = 8`` synthesis gives about 112,800 cells with 26,600
registers. The figure of about 80,000 cells in the requirements is an
estimate.

2.2 Throughput
--------------

The throughput figures below hold at ``LANES = 8`` and are limits of the
specification.

===================  ======================  ======================================
Case                 Rate                    Limit
===================  ======================  ======================================
Unmatched data       8 bytes a cycle         16 KiB block in at most 2,100 cycles
Inside a match       16 bytes a cycle        16 KiB block in at most 1,050 cycles
Probe                one per split point     result within 8 cycles of its word
===================  ======================  ======================================

A block of 16,384 bytes at 8 bytes a cycle takes 2,048 cycles. The limit of
2,100 cycles therefore leaves 52 cycles a block for the block switch, the
probe pipeline and the candidate queue. The figure is measured at the ports
as ``unmatched_block_cycles`` (see the verification plan, section 3.4).

Inside a match the forward compare takes 16 bytes a cycle, so a block takes
1,024 cycles. The limit of 1,050 cycles leaves it the same share of 2.5% as
the unmatched block. The figure is measured at the reference port as
``match_block_cycles``, and it holds only while the reads of the extension
arrive ahead of its compare (section 5.5).

The workload run of the testbench measures the figures below, in the bench
run of commit 228eb76.

=======================  =====================  ==========================
Case                     Measured               Figure of the testbench
=======================  =====================  ==========================
Unmatched block          2,048 cycles           ``unmatched_block_cycles``
Block inside a match     1,024 cycles           ``match_block_cycles``
Rate inside a match      16.0 bytes a cycle     16,384 / 1,024
=======================  =====================  ==========================

2.3 Encoder budget
------------------

The encoder works on a block while the next one is scanned, and the buffer
holds two blocks. The encoder's budget is therefore set against the shortest
scan of a next block. A block that is one long match would scan at 16 bytes a
cycle in 16,384 / 16 = 1,024 cycles, and the bench run of commit 228eb76
measures 1,024.

The encoder's steps take the times listed below.

=================================  =============================================
Step                               Cycles
=================================  =============================================
FSE table build                    at most 110
Sizing pass                        one a sequence, plus 10
Literals                           one for each 16 bytes
Table descriptions and bitstream   one for each 16 bytes written
=================================  =============================================

The table build takes 110 cycles when the literal length table is built,
92 when only the offset or match length table is built, and 3 when all three
are RLE. The build must end within 128 cycles of its start.

The worst case is a compressed block with two short matches of 32 bytes. Its
16,320 literal bytes take 1,020 cycles, so the block takes about
110 + 12 + 1,020 = 1,142 cycles to encode. If the next block is one match, it
is scanned in no less than about 1,024 cycles, and the block after it waits for its buffer
slot for at most about 120 cycles. The stall happens once, because the block
of one match encodes in well under 1,024 cycles. This stall of at most about
120 cycles is part of the specification.

2.4 Reference port budget
-------------------------

The reference port carries one 32-byte beat a ``clk_fab`` cycle, which is
32 x 0.666 / 1.0 = 21.3 bytes a core cycle (22.9 at 714 ps). One forward
extension at 16 bytes a cycle takes 75% of the port (70% at 714 ps). The
remaining 5.3 bytes a core cycle serve the first reads of candidates at
other offsets, 12 beats (384 bytes) each, which is one candidate about every
72 core cycles. While two extensions at different offsets
overlap, they share the port and the rate of 16 bytes a cycle is not held.
This is the one case in which the block runs below its stated rate.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The block has two clocks, listed below. Their names are used in all
constraints, limits and scripts.

============  ==================  ===================  =========================================
Clock         Period in ``func``  Period in ``shift``  Domain
============  ==================  ===================  =========================================
``clk_core``  0.666 ns (1.5 GHz)  5.0 ns (200 MHz)     all units but the fabric port
``clk_fab``   1.000 ns (1.0 GHz)  5.0 ns (200 MHz)     fabric port, fabric halves of the FIFOs
============  ==================  ===================  =========================================

From release 3.0 the block is timed at 666 ps. The chip's slower bin
runs ``clk_core`` at 714 ps, with every other target unchanged, so the
layout that closes at 666 ps also closes there, and the testbench runs at
both periods (verification plan, section 9).

The two clocks are asynchronous. Either clock may run slower than in the
table, at any ratio to the other. The throughput limits of section 2.2 hold
at the periods of the table. Setup uncertainty is 20 ps and hold uncertainty
8 ps. Timing uses 5% on-chip variation on cells and nets, and 10% on the SRAM
macros, whose views are typical only. Any figure that rests on those views is
an estimate.

The two clocks meet only in the two clock-crossing FIFOs (``qzpe_async_fifo``),
which carry the read addresses from the core to the fabric port and the read
data back. Their pointers cross in Gray code through two-flop synchronizers.

3.2 Modes
---------

The block has the two modes ``func`` and ``shift``. In ``shift`` the scan
enable ``scan_en`` is held at 1 and both clock ports carry the 200 MHz scan
clock. The block has 18 scan chains, 16 on ``clk_core`` and 2 on ``clk_fab``.
No chain mixes the two clocks, so no lock-up latch is needed. The chains are
stitched by the layout flow, by location after the first global placement,
and each is walked again clock leaf by clock leaf once the clock tree
stands, so that few chain links join flops of different leaves. In the RTL
``scan_out`` is tied low.

Each idle register group has a clock gate (``qzpe_clock_gate``) whose test
enable is ``scan_en``. The gate of a group that has a reset is open while
the synchronized reset of its domain is asserted, so gated registers see
each reset. From release 3.0 the extend engines' candidate and match
registers and the match selector's queue entries are gated as well
(section 14). These have no reset and load only in the states that set
them, so their gates stay shut in reset. From release 2.0 each SRAM macro's clock also passes through a gate
of its own (section 4.4). The macros hold no state that a reset clears, so
these gates open only in the cycles that may access their macro, and in
``shift``.

3.3 Resets
----------

Each clock has a separate reset, ``rst_core_n`` and ``rst_fab_n``. Both are active
low and asynchronous at the port. Each is sampled in both domains by a
two-flop synchronizer (``qzpe_reset_sync``), and the logic uses the synchronized
resets synchronously, because the ASAP7 scan flops have no asynchronous reset
pin. The raw resets reach only the synchronizers.

The core reset ``core_rst`` is the OR of the two ``clk_core`` synchronizers.
Each core unit takes its reset from a register of its own that ``core_rst``
feeds, so each unit's reset tree has a whole cycle, and the core units enter
and leave reset one ``clk_core`` cycle after ``core_rst``. The core halves of
the clock-crossing FIFOs take the same distributed reset. The ready of the
input stream and the valid of the output stream take ``core_rst`` directly,
so that they fall as early as the synchronizer allows. The fabric domain is
small and takes its synchronized resets directly. The fabric halves of the
FIFOs use the OR of the ``clk_fab`` synchronizers of both resets.

The domains are reset as the table below shows.

==================  ==================  ======================  ===============================
Reset at the port   Core domain         Clock-crossing FIFOs    Fabric port
==================  ==================  ======================  ===============================
``rst_core_n``      reset               both halves reset       flushes earlier reads
``rst_fab_n``       reset               both halves reset       reset
both                reset               both halves reset       reset
==================  ==================  ======================  ===============================

``rst_fab_n`` is the reset of the AXI interface, which the block shares with
the fabric. It resets the whole block, and because the fabric is reset with
it, no read is outstanding afterwards.

``rst_core_n`` alone resets the core domain and both halves of the two
clock-crossing FIFOs, but not the fabric port. Its synchronizer in ``clk_fab``
clears the fabric half of each FIFO and puts the fabric port into its flush
state. In that state the fabric port keeps
presenting an address that the fabric has not yet taken, until the fabric
takes it.
It takes and discards the read data of all reads issued before the reset.
It accepts no new address from the FIFO until its address register is empty
and its count of outstanding reads is zero. The first read after the reset
therefore receives the data that it asked for.

After either reset the block holds no reference (loaded length 0), no command
is in progress, the frame count is 0, and the next data beats that arrive with
no encode waiting are drained (see the interface specification, section 3).

3.4 Minimum reset length
------------------------

Each reset must be held low for at least 8 cycles of ``clk_core`` and 8 cycles
of ``clk_fab``, which is 8 ns in ``func``. The longest chain that a reset must
clear runs through the clock-crossing FIFOs. Each half of a FIFO clears its
pointers three cycles after its reset asserts and keeps its handshake blocked
until three cycles after its reset ends, so the half that sees the reset
first is already blocked when the pointer of the other half returns to 0.
The steps of the chain are listed below.

=====================================================  ===================  ===================
Step                                                   Core half            Fabric half
=====================================================  ===================  ===================
Raw reset sampled and distributed                      4 ``clk_core``       3 ``clk_fab``
FIFO half clears its pointers                          3 ``clk_core``       3 ``clk_fab``
Cleared pointer through the other half's synchronizer  2 ``clk_fab``        2 ``clk_core``
=====================================================  ===================  ===================

From the fabric side the chain takes 6 ``clk_fab`` and 2 ``clk_core``
cycles, 7.4 ns, and from the core side 7 ``clk_core`` and 2 ``clk_fab``
cycles, 7.0 ns. Both lie within 8 cycles of the slower clock, 8 ns.
A reset of that length is seen by all registers of both domains, and both
halves of each FIFO hold settled, cleared pointers before either of them
leaves reset. A shorter pulse can be seen by one domain and missed by the
other.

3.5 Reset at the ports
----------------------

No port accepts a transfer while the logic behind it is in reset.
``s_axis_tready`` is low while the core domain is in reset. ``m_axi_arvalid``
and ``m_axi_rready`` are low while the fabric port is in reset. During a core
reset alone the fabric port is not in reset. It holds ``m_axi_arvalid`` for
the address that it presents, and ``m_axi_rready`` is high from the fourth
``clk_fab`` edge of the reset while data of earlier reads is discarded, after
two synchronizer flops and the ready register.

Because a raw reset reaches only the synchronizers, a valid output falls
within three cycles of the reset's assertion at the port. This holds for
``m_axis_tvalid`` and ``s_axis_tready`` in ``clk_core`` cycles after either reset,
and for ``m_axi_arvalid`` in ``clk_fab`` cycles after ``rst_fab_n``. A transfer
may still complete in those cycles.

After a reset rises at the port, the synchronizer output clears two or three
cycles later. The fabric domain leaves reset then, and the core units one
``clk_core`` cycle later, three or four cycles after the port.
``s_axis_tready`` rises at most 5 ``clk_core`` cycles after the later of the
two resets rises, and the limit is 8 cycles. A beat offered in
the first cycle after a reset ends is held by its source until ``tready``
rises, and it is then taken as the first beat of a packet.

4 Memories
==========

All 18 memories are the ASAP7 platform's ``fakeram`` macros. Each is reached
through a wrapper, listed below with its use.

=====================  =====  ==========================  ===============================
Wrapper                Count  Macro                       Use
=====================  =====  ==========================  ===============================
``qzpe_sram_256x128``  8      ``fakeram_256x128``         match table banks
``qzpe_sram_256x128``  8      ``fakeram_256x128``         block buffer banks
``qzpe_sram_256x64``   2      ``fakeram_256x64``          sequence memories
=====================  =====  ==========================  ===============================

A macro takes its address, enable, write enable and write data in the cycle of
the access and registers them itself. Read data is valid in the next cycle
only, about 220 ps after the clock edge, so it is registered once before any
heavy logic. A read and a write cannot share a cycle, and a write replaces the
whole row.

The instance paths are fixed, because the floorplan finds the macros by them.

===================================  ==============================================
Instance                             Contents
===================================  ==============================================
``u_match_table/g_bank[i].u_ram``    table bank i, i = 0 to 7
``u_block_buf/g_bank[j].u_ram``      block buffer slot j / 4, bank j mod 4
``u_seq_encode/g_seq[k].u_ram``      sequences of block slot k, k = 0 or 1
===================================  ==============================================

4.1 Match table
---------------

The match table has 2,048 buckets of four 32-bit entries, spread over eight
banks of 256 rows. A row is one bucket. Each entry holds an 11-bit checksum
tag and a 21-bit reference position, with the tag in bits [31:21]. The newest
entry of a row is ``e0`` in bits [31:0], followed by ``e1``, ``e2`` and ``e3``. A tag
of 0 marks an empty entry, and a computed tag of 0 is stored as 1.

The bucket of a split point is taken from its hash ``h`` as follows.

=========  ============  ===================================
Field      Hash bits     Use
=========  ============  ===================================
Bank       ``h[47:45]``  one of eight banks
Row        ``h[55:48]``  row within the bank
Tag        ``h[44:34]``  checksum tag, 0 replaced by 1
=========  ============  ===================================

An insert puts the new entry first in its row and drops the oldest, so the row
becomes ``{e2, e1, e0, new}``. It is a read of the row followed by its write in
the next cycle. A later insert to that bank waits for the write, so inserts
are applied in increasing reference position, as if one at a time. A probe reads
its bucket and compares the four tags in the SRAM read cycle, and the
candidate is the newest entry whose tag matches.

A load first clears the table, 256 rows in all banks at once, which takes 256
cycles. A reference of 2 MiB has about 8,192 split points, one byte in 256 on
average, and fills the table.

4.2 Block buffer
----------------

The block buffer holds two blocks of 16 KiB in eight banks, four for each
block slot. Block b uses slot b mod 2. The buffer is addressed in 16-byte
words, with word ``w = position[14:4]`` placed as below.

==========  ===========  ==========================
Field       Word bits    Meaning
==========  ===========  ==========================
Slot        ``w[10]``    block slot, 0 or 1
Bank        ``w[1:0]``   bank within the slot
Row         ``w[9:2]``   row within the bank
==========  ===========  ==========================

Consecutive words lie in consecutive banks, so a 32-byte input beat writes
two banks at once and a reader streaming 16 bytes a cycle moves from bank to
bank.

The input port is the only writer. It drives the write address, data and
valid from registers one cycle after it takes a beat, and the writer wins
every bank, so the write port has no ready. The byte count ``wr_pos`` that the
readers follow may lead the write by that cycle. This is safe, because a
reader that asks for a word in the cycle of its write loses the bank to the
writer and reads the word in the next cycle. The count, the end flag and
the slot flags are cleared as a command beat is taken, because an encode
can start while the rest of its command packet drains, and an empty file
writes nothing. The other requesters on a bank
are the literal reader, the extend engines in round robin and the scanner, in
that order of priority. Read data is registered behind the bank multiplexer
and is valid two cycles after the grant.

4.3 Sequence memories
---------------------

Each block slot has one sequence memory of 256 rows, one 64-bit sequence
record a row, so a block holds at most 256 sequences. A record is laid out as
below.

==========  ============  ==============================================
Bits        Field         Meaning
==========  ============  ==============================================
[14:0]      ``litLen``    literal bytes before the match
[29:15]     ``matchLen``  match length, at least 32
[56:30]     ``offBase``   offset value after repeat-offset coding
[63:57]     0
==========  ============  ==============================================

4.4 SRAM power
--------------

The power of each macro is taken from its own Liberty view, which is
typical only, with the activity of the workload run. The view charges
1.345 pJ on each rising and each falling edge of the clock pin, whatever
``ce_in`` is, a small energy for each toggle of an address, data or enable
pin, and 128.9 uW of leakage. A macro clocked in every cycle at 1.5 GHz
therefore draws 2 x 1.345 pJ x 1.5 GHz = 4.04 mW at its clock pin alone,
and the 18 macros would draw 72.7 mW there (67.8 mW at 1.4 GHz). Their
leakage is 2.3 mW.

The static drop analysis adds a fixed 4.0 mW for each ``fakeram_256x128``
and 2.5 mW for each ``fakeram_256x64``, 69.0 mW for the 18 macros, to their
Liberty power, so that the drop is taken at no less than the SRAM load that
the block must carry. Sign-off takes its power figure from the same
analysis, so that figure holds the 69.0 mW as well. The Liberty view
already charges the access energy, so the block's power is stated with each
SRAM at its Liberty power alone, which is sign-off's figure less 69.0 mW
(section 13).

From release 2.0 the clock of each macro passes through a clock gate of its
own (``qzpe_clock_gate``) inside its wrapper, with its test enable on
``scan_en``, so that an idle macro draws no clock pin energy. The gate
opens in every cycle that may access the macro. Its enable is a superset of
the macro's ``ce``, formed from the requests before arbitration, so that it
does not wait for the grant. The enables are listed below.

=====================  ==================================================================
Memory                 Gate open in a cycle with
=====================  ==================================================================
Block buffer bank      the bank's write, or a request of any port for the bank
Match table bank       a clear, the cycle after an insert's read, which may hold its
                       write, or a request of any lane for the bank
Sequence memory        a write, or a read issued for its slot
=====================  ==================================================================

A cycle with the gate shut leaves the macro and its read data as they
were. In a cycle with the gate open and ``ce`` clear, the macro's
simulation model sets its read data unknown, so read data is used only in
the cycle after its read, as above. No read, write, insert, table clear or
literal read loses a cycle to the gate. An insert reads its row in one
cycle and writes it in the next from the row read, and the gate is open in
both cycles. The workload run still measures 2,048 and 1,024 cycles (bench
run of commit 83480a1). An assertion in each wrapper fails any access in a
cycle with the gate shut (verification plan, section 4).

5 Units and data flow
=====================

5.1 Units
---------

The RTL has one module a file. The units are listed below.

========================================  =======================================================
Module                                    Function
========================================  =======================================================
``qzpe_in_port``                          input skid buffer, command decode, buffer writer
``qzpe_ctrl``                             command sequencing, status replies, errors
``qzpe_block_buf``                        eight banks and their four request ports
``qzpe_scanner``, ``qzpe_gear_lane``      gear hash, split points, probe requests
``qzpe_match_table``                      lane-to-bank crossbar, tag compare, insert, clear
``qzpe_extend``                           verification, back and forward extension
``qzpe_ref_fetch``                        read requests, read data routing
``qzpe_async_fifo``                       read address and read data FIFOs, Gray pointers
``qzpe_fab_port``                         AXI registers, outstanding-read count
``qzpe_match_select``                     candidate order, lazy choice, repeat offsets,
                                          sequence writes
``qzpe_fse_build``, ``qzpe_fse_table``    histograms, normalized counts, cumulative counts
``qzpe_seq_encode``                       sizing pass and writing pass over the sequences
``qzpe_frame_writer``                     frame and block headers, literals, packing
``qzpe_bit_packer``                       bit fields to whole bytes
``qzpe_out_port``                         output skid buffer
========================================  =======================================================

The wrappers are ``qzpe_sram_256x128`` and ``qzpe_sram_256x64``, each with
its macro's clock gate from release 2.0, ``qzpe_clock_gate``
(``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en``), ``qzpe_sync`` and
``qzpe_reset_sync``.

5.2 Gear hash and split points
------------------------------

The gear hash is 64 bits wide and uses a fixed table ``G`` of 256 constants.
The table is the output of the splitmix64 generator started from the seed
``0x5A505351``, computed modulo 2^64 as follows.

::

    x = 0x5A505351
    for i in 0 .. 255:
        x = x + 0x9E3779B97F4A7C15
        z = (x xor (x >> 30)) * 0xBF58476D1CE4E5B9
        z = (z xor (z >> 27)) * 0x94D049BB133111EB
        G[i] = z xor (z >> 31)

The generator ``scripts/gen_gear_pkg.py`` writes these constants into the
package ``rtl/qzpe_gear_pkg.sv``.

Over a byte string ``X`` the hash is ``h(-1) = 0`` and
``h(p) = (h(p-1) << 1) + G[X[p]]`` modulo 2^64. Because of the shift, ``h(p)``
depends only on the 64 bytes ``X[p-63]`` to ``X[p]``. A position ``p`` is a split
point when ``p >= 63`` and ``h(p)[63:56]`` is 0. The file is hashed from its
first byte, continuously across block ends, and the reference is hashed the
same way during a load.

Each lane's hash is the hash before its word, shifted, plus a sum of table
values that earlier stages form. The hash is carried from word to word in
carry-save form, so the loop from one word to the next holds two compressor
rows and no adder. Each lane then forms its own hash with one 64-bit adder
outside the loop (section 5.4).

5.3 Load
--------

A load reads the reference from the base address in bursts and streams it to
the scanner in order. The scanner hashes it and inserts the entry
``{tag(p), p}`` for each split point ``p`` below the reference length, in
increasing order of ``p``. The load ends when all its reads have returned
and all inserts have been applied. If any read returned an error response, no
reference is loaded afterwards.

5.4 Probe pipeline
------------------

The probe pipeline is counted from the cycle in which a word of eight file
bytes is selected to enter the lanes. Its stages are listed below.

=====  ====================================================  ===========================
Cycle  Work                                                  Registered at the end
=====  ====================================================  ===========================
1      word from the block buffer or the load stream         lane input word
2      one table value for each lane                         table value
3      gear terms of the lane compressed to two rows         two carry-save rows
4      hash of the word before folded in, two compressor     lane hash in carry-save
       rows                                                  form
5      lane hash with one 64-bit adder, split decision       probe request
6      bank arbiter, crossbar to the SRAM address pins       address inside the macro
7      SRAM read, tag compare at the bank                    hit and reference position
=====  ====================================================  ===========================

The hash before a word enters in cycle 4. While the word before is still one
stage ahead, it is the carry-save pair of that word's last lane, and
otherwise it is the registered hash of the last byte hashed, or 0 for a word
that restarts the hash. The crossbar drives the SRAM address pins directly,
since the macro registers its address itself, and the tag compare is
registered at the bank. The result is written into the candidate FIFO in
cycle 8, which is within the bound of 8 cycles. An RTL assertion checks the
bound for each probe.

Each bank serves one access a cycle. Split points of one word with the same
bucket and tag share one read. A pass is cut at the first split point that
meets an earlier one on its bank with another bucket or tag, finds its bank
busy with the write of an insert, or finds no room in the candidate FIFO.
The scanner then enters the word again from that position in a new pass, with
the hash loop restored, so each probe is counted from the pass in which it is
made. The pipeline never waits for a bank.
No probe is dropped, because the selection algorithm of section 5.6 examines
each split point.

The candidate FIFO holds two passes, up to 16 candidates, and passes them to
the selector one a cycle in position order. The scanner reports
``scan_done_pos``, the position of the oldest candidate not yet taken by the
selector, or else the end of the last completed pass.

No probe is made while no reference is loaded.

5.5 Extension
-------------

The file is ``F[0..N)`` and the reference ``R[0..L)``. Block b is
``[B0, B1)`` with ``B0 = 16384 b`` and ``B1 = min(B0 + 16384, N)``. A candidate is a
pair (s, r) of a split point s of the file and the reference position r of its
table hit. Its extension is defined as follows.

* The forward length f is the largest k for which ``F[s+j] = R[r+j]``,
  ``s+j < N`` and ``r+j < L`` hold for every j below k. It runs on into later
  blocks.
* The backward length g is the largest k for which ``F[s-j] = R[r-j]``,
  ``s-j >= B0`` and ``r-j >= 0`` hold for every j from 1 to k, with B0 the start
  of the block of s.
* A reference byte of a beat that returned an error response compares as
  unequal in both directions (see the interface specification, section 7.4).
* The raw match is ``[a, e) = [s-g, s+f)`` with the offset ``o = L + s - r``,
  which is constant along the match and is the Zstandard offset with the
  reference as prefix.

The block has ``ENGINES`` extend engines. An engine holds four reference beats
in a buffer of its own and keeps up to 12 beats requested ahead of it. Once
a forward compare passes 512 bytes, or a backward compare needs a second
chunk, it keeps up to 27, which is 54 cycles at 16 bytes a cycle. A stop
drops what was read ahead.

The depth of 27 beats is set by the request loop of a long forward compare.
In the workload run a beat takes about 40 cycles from its request to its
compare, and the first beat of a burst returns 14 to 25 cycles after the
burst is issued. Bursts return in order, so one late burst delays those
behind it. A depth of 20 beats, 40 cycles, covered only the mean loop, and
the compare waited for 86 of the 1,110 cycles of a block inside a match.
With 27 beats it does not wait in that run.

The backward compare runs first, in chunks of 12 beats (384 bytes) and then
27 beats, each compared in ascending order, and the highest mismatching byte
of a chunk is the stop. Further chunks are read below until a mismatch or the
file position ``max(B0, E, s - r)``, where ``s - r`` is the position of
reference byte 0 and E is taken when the engine is started. The backward compare may stop at any position at
or below E, since the selector clips the match to E. The forward compare then
runs 16 bytes a cycle until a mismatch, the end of the reference or the end
of the file. The live front of an engine is the end of its last fully matched
16-byte step.

An engine requests a reference beat only when every file word that the beat
is compared with is already below ``wr_pos``, and it holds its read ready low
only while its beat buffer is full. Beats that wait in the read data FIFO are
therefore always taken within a few cycles, and the shared read data never
waits on the input stream. A stopped or cancelled engine takes and drops the
rest of its beats.

The forward loop is a single cycle. From registered operands it compares
16 bytes, decides the stop and advances the match length in the same cycle.

5.6 Match selection
-------------------

The selection is defined by the algorithm below, which the reference model
implements. The hardware may do its work in another order, but its result
must equal that of the algorithm. At the encode start the selector drops
the candidates still arriving and its queue, so that no candidate of one
command reaches the next.

The algorithm keeps three values. E is the pending literal start, H the held
match or none, and X the hash restart point, which is the end of the most
recently held match. At the start of a file E = 0, H is none and X = 0. The
split points are taken in increasing order, and a match m is a triple
(m.a, m.e, m.o). Lengths in the lazy comparison are counted up to the end
B1 of the current block c, as ``len_c(m) = min(m.e, B1) - m.a``.

::

    for each split point s, in increasing order:
        while s >= B1(c):
            finish_block(c)
            c = c + 1
        if s < X + 63 or L == 0:
            next s
        r = probe(s)
        if no entry matches:
            next s
        (a, e, o) = extend(s, r)
        a = max(a, E)
        if e - a < 32:
            next s
        m = (a, e, o)
        if H is none:
            H = m
            X = m.e
        else if m.a < H.e:
            if len_c(m) > len_c(H):
                H = m
                X = m.e
        else:
            commit(H)
            H = m
            X = m.e
    at the end of the file:
        finish_block for the current block and each block after it

    commit(x):
        if x.e - x.a >= 32 and block c holds fewer than 256 sequences:
            append (x.a - E, x.e - x.a, x.o) to the sequences of block c
            E = x.e

    finish_block(c):
        if H is not none:
            commit((H.a, min(H.e, B1(c)), H.o))
            if H.e > B1(c):
                H = (B1(c), H.e, H.o)
            else:
                H = none
        write block c: its sequences, then the literals from E to B1(c)
        E = B1(c)

When two successive matches overlap, the longer one is kept, and the earlier
one on a tie. A match that reaches the end of its block goes on into the next
block at the same offset, and its continuation becomes that block's first
sequence with a literal length of 0. The continuation is not extended
backward again, and X is not changed when it is formed.

Each part of a match that is written as a sequence is at least 32 bytes
long, in each block that it covers. A part shorter than 32 bytes is left as
literals, and E is not advanced for it. A block holds at most 256 sequences,
and a commit beyond that would be dropped with its bytes left as literals.
The data cannot reach that case, because a new held match needs a split
point at least 63 bytes past the end of the one before. Sequences therefore
end at least 64 bytes apart, and a block of 16,384 bytes holds at most 256 of
them.

The block's literals are the bytes not covered by its sequences, in order.

5.7 Repeat offsets and codes
----------------------------

Offsets are coded with the three repeat offsets of the Zstandard format
(RFC 8878, Zstandard Compression and the application/zstd Media Type,
section 3.1.1.5). The repeat offsets are set to 1, 4 and 8 at the start of
each frame and carry across blocks, and a block without sequences leaves them
unchanged. For each kept sequence in order the offset value ``offBase`` and the
new repeat offsets ``rep`` are found as follows.

::

    if litLen > 0:
        if o == rep[0]:      offBase = 1
        else if o == rep[1]: offBase = 2, rep = [rep[1], rep[0], rep[2]]
        else if o == rep[2]: offBase = 3, rep = [rep[2], rep[0], rep[1]]
        else:                offBase = o + 3, rep = [o, rep[0], rep[1]]
    else:
        if o == rep[1]:              offBase = 1, rep = [rep[1], rep[0], rep[2]]
        else if o == rep[2]:         offBase = 2, rep = [rep[2], rep[0], rep[1]]
        else if o == rep[0] - 1:     offBase = 3, rep = [rep[0] - 1, rep[0], rep[1]]
        else:                        offBase = o + 3, rep = [o, rep[0], rep[1]]

With a literal length of 0 an offset equal to ``rep[0]`` has no repeat code and
is coded as ``o + 3``. The literal length, match length and offset codes and
their extra bits follow the tables of RFC 8878, section 3.1.1.3.2.1.1. The
offset code is ``floor(log2(offBase))``, with ``offBase - 2^code`` as its extra
bits.

5.8 Determinism
---------------

The frame and the status reply depend only on the reference, the file and
the commands. They do not depend on read latency, stalls on either stream,
arbitration or the order in which engines finish, so the testbench compares
the output stream with the model's byte for byte.

This holds because the selection is a function of the data alone, and the
hardware's shortcuts are chosen so that they do not change its result. The
selector takes the candidates in position order into a queue of four
entries behind two arrival registers, and consumes the results strictly from
the head of the queue by the algorithm of section 5.6. Its shortcuts are
listed below. In them ``X_low`` is X, or the front of the held match while
that match is still being extended, and it only grows.

1. A candidate with ``s < X_low + 63`` is dropped on arrival, since the
   algorithm would skip it.
2. A candidate at the offset of an engine's candidate below it takes that
   engine's result, with the start clipped to its own block start, because
   both compare the same bytes. It issues no read. If that engine ends at or
   below the candidate, the candidate is extended on its own.
3. Other candidates are extended on free engines ahead of their turn. Their
   backward limit uses E at dispatch, which is at or below E at their turn,
   and the selector clips the match to E. One engine is always kept for the
   head of the queue.
4. The head becomes the held match as soon as its front makes the choice
   certain, which is when ``front - a >= 32`` and, for a head that overlaps
   the held match, ``min(front, B1) - a > len_c(H)``. A head that loses the
   lazy choice is dropped as soon as its front passes B1, since its length
   in the block is then exact.
5. The scanner may skip to ``skip_pos``, which is X or the front of the open
   held match. It restarts at ``skip_pos`` rounded down to a multiple of 16,
   only when that lies at least 128 bytes ahead of the next word to enter,
   and takes no split point below the restart position q plus 63. Because
   ``h(p)`` depends only on the 64 bytes ending at p, the split points that it
   finds are those of the continuous hash.

The backward compare may stop at or below E, where the selector clips the
match anyway, and no probe is dropped on a bank conflict (section 5.4).

The addresses of reference beats that return an error response count as
data in this sense. Their bytes compare as unequal, so a match is cut where
it would rest on one, whichever reads were issued.

5.9 Block ends and slot reuse
-----------------------------

The selector finishes a block as soon as ``scan_done_pos`` has reached its
end B1, no queued candidate lies below B1, and the held match has ended or
its front has passed B1. It then hands the block to the
encoder with its size and sequence count. The block's buffer slot is written
again only after the frame writer has released it and the match side is done
with its bytes. Its sequence memory is written again only after the encoder
has freed it.

6 Frame format
==============

The block writes frames of the Zstandard format, as defined in RFC 8878,
Zstandard Compression and the application/zstd Media Type. The choices that
the format leaves open are fixed as below.

=======================  ===========  =========================================================
Field                    Section      Choice
=======================  ===========  =========================================================
Magic number             3.1.1        bytes ``28 B5 2F FD``
Frame header descriptor  3.1.1.1.1    ``0x00``, with no content size, checksum or dictionary ID
Window descriptor        3.1.1.1.2    exponent ``windowLog - 10``, mantissa 0
Blocks                   3.1.1.2      one for each 16 KiB block of the file
Block type               3.1.1.2      raw without sequences, compressed otherwise
Literals section         3.1.1.3.1    raw literals only
Sequence table modes     3.1.1.3.2.1  RLE for a single code, FSE-compressed otherwise
FSE accuracy log         4.1.1        6 for all three tables
Prefix                   5            the reference, as raw content
=======================  ===========  =========================================================

The window covers the reference and the announced file length n, so
``windowLog = max(10, ceil(log2(L + n)))``, and 10 when ``L + n`` is at most 1. The
header is written before the data arrives, so a short data packet does not
change it. Since ``L + n`` is at most 66 MiB, the window is at most 128 MiB.

Each block header is three bytes, little-endian, with ``Last_Block`` in bit 0,
``Block_Type`` in bits 2:1 and ``Block_Size`` in bits 23:3. The last block of
the file has ``Last_Block`` set. A file of 0 bytes gives one raw block of
size 0 marked last, which is the bytes ``01 00 00``. A block without sequences
is written as a raw block of its bytes.

A block with at least one sequence is written as a compressed block, which is
always smaller than the raw block. Each sequence saves at least 32 bytes and
costs at most 9 bytes of bitstream and 3 bytes of table description, and the
fixed overhead is below 14 bytes. The compressed block holds the parts below.

1. A literals section of type ``Raw_Literals_Block``. Its header is one byte for
   fewer than 32 literals, two bytes for fewer than 4,096, and three bytes
   otherwise (section 3.1.1.3.1.1).
2. A sequences section header with the sequence count and the modes byte
   ``(LL mode << 6) | (OF mode << 4) | (ML mode << 2)`` (section 3.1.1.3.2.1).
   Each mode is RLE (1) when a single code occurs in the block for that
   field, and FSE-compressed (2) otherwise. The table of each field follows
   in the order literal length, offset, match length, either as one byte with
   the code or as an FSE table description (section 4.1.1).
3. The sequences bitstream (sections 3.1.1.3.2 and 4.1).

The normalized count of a code s with a count ``c[s] > 0`` is
``1 + floor(c[s] R / nbSeq)``, with ``nbSeq`` the sequence count, k the number of
codes that occur and ``R = 64 - k``. The counts then sum to at most 64, and
the difference is added to the code with the largest count ``c[s]``, the
lowest such code on a tie. Codes that do not occur have a count of 0. Each
code that occurs gets at least 1, so the count of -1 that the format allows
for rare codes is not used, and since k is at most 36, R stays positive. The
table description encodes these counts as section 4.1.1 defines. The
symbols are spread with a step of 43 over the 64 states, and the encoding
tables follow from the spread.

A sequence lies within one block, so its literal length is below 16,384 and
its match length at most 16,384. The tables therefore hold literal length
codes 0 to 32, match length codes 29 to 49 and offset codes 0 to 26. The
table builder keeps one entry a code, with its normalized count and its
cumulative count, and no state table. Because 43 x 3 = 1 modulo 64, the
states of a symbol fall into three runs by spread index modulo 3, so the
sequence encoder computes the state of an index from the symbol's cumulative
counts.

The bitstream is written in the order that the decoder reads backward. The
last sequence initializes each of the three states to the lowest of the 64
states that the spread gives its code in that table, and adds its literal
length, match length and offset extra bits. Each earlier sequence, from the
last but one to the first, encodes the offset, match length and literal
length symbols and then adds its literal length, match length and offset
extra bits. The match length, offset and literal length states are flushed at
the end, and the stream is closed with a 1 bit and zero padding to a byte. An
RLE table adds no state bits. Because the block header comes before its
payload, the sequence encoder first runs over the stored sequences in
reverse to size the bitstream, and then runs again to write it.

7 Floorplan
===========

7.1 Outline
-----------

The outline is frozen at RTL freeze. It is a die of 1.6 to 1 along
east-west whose core holds the routed cells and macros of the frozen design
at 62% utilization, with cells and macros counted over the core. The
routed layout of run R08 gave 44,590 um2 of cells and macros, and 62% of
that is a core of 71,919 um2. With the margin of 2.16 um on each side and
the die at 1.6 to 1, the sizes below follow on the site grid (0.054 um) and
the row pitch (0.27 um). The flow takes the die and the margin as fixed
settings and reports the synthesized area against them.

The table below gives the areas and the frozen sizes.

=================================  ========================================
Item                               Area or size
=================================  ========================================
16 ``fakeram_256x128``             16 x 16.72 x 84 = 22,472 um2
2 ``fakeram_256x64``               2 x 16.72 x 42 = 1,404 um2
Standard cells, synthesized        18,784 um2
Standard cells, routed (R08)       20,714 um2
Cells and macros, routed (R08)     44,590 um2
Die                                344.736 um by 215.46 um, 74,277 um2
Core                               340.416 um by 211.14 um, 71,875 um2
Utilization of the frozen design   62.0%
=================================  ========================================

7.2 Macros and strips
---------------------

The macros are 16.72 um wide and 84 um tall, the sequence memories 42 um
tall. Their pins lie on the west edge on M4, and their obstructions cover M1
to M4 only, so M5 to M7 pass over them. The macros stand in columns two
macros high against the south edge of the core, which leaves a band of about
45 um along the north edge for the logic under the reference port. The
columns stand in mirrored pairs, back to back, so that the pin edge of each
macro faces a logic channel or strip.

The core is divided from west to east into the strips below.

======================  ========  =======================================================================
Region                  Width     Contents
======================  ========  =======================================================================
Input strip             16.0 um   input port, pins of the first block bank column
Block bank group        81.9 um   block slot 0 in the south tier, slot 1 in the north tier, 15 um channel
Core strip              103.9 um  scanner lanes, extend engines, reference fetch, crossing and fabric port
Table bank group        81.9 um   table banks 0 to 3 south, 4 to 7 north, 15 um channel
Output strip            56.7 um   sequence memories, selector, FSE builder, sequence encoder, frame writer
======================  ========  =======================================================================

A bank group holds four columns in two pairs, 4 x 16.72 + 15 = 81.9 um. The
width left after the two groups and the sequence column, 159.9 um, is shared
among the input, core and output strips as 10%, 65% and 25%, and the output
strip also holds the sequence column. The shares follow the cell area that
the routed layout of R08 placed in each strip (1,121, 9,733 and 3,680 um2),
so that each strip is filled to about the same density. The input strip keeps
more than a channel's width for the pins of the first block bank column. The
scanner lies between the block buffer that feeds it and the table that it
probes. The extend engines lie beside both and under the reference port, and
the clock crossing and fabric port stand at the north end of the core strip.
The tag compare and address register of each table bank lie at its pins. The
two sequence memories form one column against the east edge, with their pins
facing west into the output strip.

7.3 Pins
--------

The ports are grouped by interface, each group on one edge, as below.

==========================================  =========  =======
Ports                                       Edge       Layer
==========================================  =========  =======
``s_axis_*``                                west       M4
``m_axis_*``                                east       M4
``m_axi_*``, ``clk_fab``, ``rst_fab_n``     north      M5
``clk_core`` (middle), ``rst_core_n``       south      M5
``scan_en``, ``scan_in``, ``scan_out``      south      M5
==========================================  =========  =======

No pin lies on M6 or M7, whose reserved tracks belong to the chip.

Release 1.0 placed the pins of each group along its edge with the
router's pin placer. From release 2.0 the block keeps release 1.1's slot on
the chip, so every signal pin stands exactly where release 1.1's abstract
has it: the floorplan stage reads each pin's layer, centre and size from
the pin table ``flow/pins.tsv``, written by ``scripts/pin_table.py`` from
that abstract, and stops on a port without a row or a row without a port.
The pin placer, run on release 2.0's netlist in the trial layouts R19 and
R20, had moved 637 of the 814 pins along their edges. ``make
compare-abstract`` holds the built abstract's outline, pins, pin shapes and
pin order to release 1.1's.

8 Clock tree
============

8.1 Structure
-------------

The ``clk_core`` pin stands at the middle of the south edge, under the core
strip, and drives the root buffer (``BUFx16f``) beside it. Below the root,
five or six levels of ``BUFx12`` buffers carry the clock over the die. These
trunk levels run on M5 and M6 only, off the reserved tracks. Trunk nets are
the clock nets from the port to the inputs of the last buffer level. The
last level drives the sinks over leaf nets, which may use any signal layer.

The clock gates are leaves of this tree. A gate whose flops spread over
more than 50 um in either direction is split before the tree is built. Its
flops are halved at the median along the wider side until each group lies
within 50 um or holds fewer than 32 flops, and each group gets a copy of the
gate at its centre, with the gate's own enable and test enable. The 365
gates of the netlist become 758. The tree builder then copies a gate once
more for each leaf cluster of its group, so that every gate drives its flops
directly, as a last level buffer does, and the routed layout of run R09
holds 2,859 gates. The tree builder takes the gate's
delay and its branch as the insertion delay of the gate's clock pin, so gated
and free registers are balanced to one target latency.

From release 2.0 each of the 18 SRAM clock pins is driven by the macro's
own clock gate (section 4.4) through a leaf buffer of its own. Before the
tree is built, the clock input of each macro's gate is taken off its net,
so the tree builder sees neither the gates nor the macros. It would
otherwise take each gate as a tree of one sink and clock the macro well
before the registers that launch into it. Once the tree stands, each gate
is clocked from a net of the tree above one of the 24 register leaf
buffers nearest the macro's clock pin, and drives a new leaf buffer, of
the same cell as the nearest register leaf buffer, which stands beside
the macro's clock pin just outside its keep-out and drives the pin. The
gate stands beside the buffer. The tap is chosen by timing on the built
tree: for each net on the paths from the root to those leaves, the
macro's arrival is estimated from the arrival at the net's load nearest
the pin, 0.7 ps for each micron from that load to the pin, and 72 ps for
the gate and the buffer at the slow corner, and the net whose estimate
comes nearest the median register arrival of the tree is taken. Each
micron of wire that a tap adds to a trunk net beyond 25 um counts as a
picosecond of error, so that long wires on the trunk are avoided. A gate
and its buffer take about twice a leaf buffer's delay, so a macro's tap
lies two or three buffer levels above the leaves. Hung at a fixed level,
the macros' pins came last: one level above the leaves gave 68.8 ps of
routed skew (trial R19), and two levels, which met on one tree (47.9 ps,
R20), gave 100.5 ps where one leaf buffer drives another (R21b). The buffer is needed because an ``ICGx1`` alone on the
25 fF clock pin would give about 357 ps of slew at the slow corner, against
the limit of 320 ps.

The tap is chosen on estimates, and a macro can still land early or late
on the routed layout. The closing round on the routed layout therefore
reads the extracted arrivals, with the mode's derates, and gives the leaf
buffer of any macro whose clock pin arrives more than 50 ps before the
latest register of its clock the first slower threshold flavor of the same
cell that brings the pin within that bound, and the leaf buffer of a pin
more than 10 ps after that register the first faster one. From release 3.0
the leaf buffers are built in ``LVT``, so that a pin can move either way
(``SLVT``, ``LVT``, ``RVT``, fastest first). The kit's flavors of a cell
share its outline and pin shapes, so no wire moves. On the layout of trial
R28 one buffer was trimmed, from ``SLVT`` to ``RVT`` (16.9 ps later).

Before the macros, the same round trims the register branches of
``clk_core``. The setup repairs that follow the tree stage size the gates
of the register branches, and at 666 ps they left the registers over
63.5 ps (trial R33). Each cell that drives register clock pins takes the
next faster flavor where its registers arrive more than 57 ps, with the
derates, after the earliest register, and then the next slower flavor
where they arrive more than 57 ps before the latest. The round then
repairs hold, setup and hold again.

The tree of a gate is found by the root net behind it, through buffers and
inverters, so a macro is never hung on a leaf behind another clock gate.
The stage stops when a macro's clock pin is not driven by a clock gate or
when no register leaf of its tree is found. It prints the delay of each
gate and each buffer at the slow corner (section 8.2). The gate's clock
arrives about one leaf buffer delay before the clock of the registers that
drive its enable, and the enable path must meet the gate's setup within
what is left of the cycle. In ``shift`` every SRAM gate is open.

Releases 1.0 and 1.1 had no SRAM gates. Each macro had a leaf buffer of its
own beside its clock pin, driven by the net that feeds the nearest register
leaf buffer.

8.2 Budget
----------

The budget below is that of release 1.0, for its routed layout at the slow
corner, from arrivals measured at each level of the tree on every seventh
sink and every SRAM clock pin (3,593 sinks, run R09).

=============================  ================  ==========================
Level                          Delay             Arrival at the level's end
=============================  ================  ==========================
Port and root buffer           46 ps             46 ps
Trunk levels 1 and 2           45 and 44 ps      136 ps
Trunk levels 3 to 5            40, 40 and 44 ps  260 ps
Leaf buffer or clock gate      32 to 41 ps       281 to 327 ps
=============================  ================  ==========================

The sinks of release 1.0 (R09) arrive as the next table shows.

=====================  =======  =======  =======  ========
Sinks                  Count    Mean     Latest   Earliest
=====================  =======  =======  =======  ========
Free registers         1,154    301 ps   320 ps   287 ps
Gated registers        2,421    301 ps   327 ps   281 ps
SRAM clock pins        18       304 ps   327 ps   287 ps
=====================  =======  =======  =======  ========

The targets of the ``clk_core`` tree at the slow corner are listed below,
over every sink, with the figures of release 1.0's layout of run R13.

=====================  ========  ==================  ===============
Figure                 Limit     Clock tree stage    Routed layout
=====================  ========  ==================  ===============
Insertion delay        380 ps    339.2 ps            331.4 ps
Skew                   60 ps     39.5 ps             39.8 ps
=====================  ========  ==================  ===============

Once the clock tree stage has set the routing layers, with M5 and M6 for the
clock, the flow estimates clock wires with the resistance and capacitance of
those two layers, and ``set_wire_rc -clock`` changes neither the estimates
nor the tree. The clock tree stage figures are read with the same estimates.
In R13 its insertion delay reads 7.8 ps above the routed one, and its skew
0.3 ps below it. Over the 2,809 clock nets named by the tree builder, the
estimate gives 8,479 fF of wire capacitance against 8,013 fF extracted, 5.8%
more.

In release 2.0 each SRAM clock pin is reached through the macro's gate and
leaf buffer in place of a leaf buffer alone, and the limits hold over every
sink, the 18 SRAM clock pins included. The figures of release 2.0 at the
slow corner are listed below.

=============================  ========  ===========================  ===========================
Figure                         Limit     Clock tree stage             Routed layout
=============================  ========  ===========================  ===========================
Insertion delay                380 ps    320.1 ps                     314.2 ps
Skew                           60 ps     54.9 ps                      46.5 ps
SRAM clock gate delay                    28.7 to 38.2 ps              27.2 to 38.1 ps
SRAM leaf buffer delay                   36.0 to 37.8 ps              34.1 to 36.5 ps; 51.4 ps for
                                                                      the one trimmed to ``RVT``
SRAM clock pin arrival                   278.5 to 319.3 ps            268.1 to 295.7 ps
Slew at SRAM clock pins        320 ps                                 24.2 to 32.4 ps
=============================  ========  ===========================  ===========================

These figures are of the layout of the whole run R29 (commit 51229d6),
whose final DEF equals that of the trial R28 byte for byte. Insertion and
skew are the project's clock tree check over the 25,070 ``clk_core`` sinks
with the SRAM clock pins, nominal, at the stage on placement estimates and
on the routed layout with its extraction. The stage's gate, buffer and pin
figures are the stage's own report, with the flow's derates, and the routed
ones are read on the final layout with its extraction and the derates taken
off. On the routed layout the registers arrive at 267.6 to 314.2 ps and the
SRAM clock pins within that spread. The closing round trimmed the leaf
buffer of block buffer bank 4, whose pin would else have arrived at
252.0 ps, 15.6 ps before the earliest register, for 62.2 ps of skew (trial
R27, the same layout before that round).

The whole run R24 (commit 908cb67), before the closing round and the
packed queue entries, had 357.9 ps of insertion and 77.7 ps of skew: its
latest sinks were 29 registers of the block buffer's read ports and of
control, which the tree builder hung behind two leaf buffers in series,
joined by a net of 86 um, and which the stage estimated 28 ps early. The
layout of commit dd3c4b8 places and builds its tree anew, and its
registers spread over 46.6 ps on the routed layout. The stage's estimate of
a branch can still miss the routed arrival by that much; the project's
check on the routed layout judges it.

The insertion limit matches the neighbouring engines of the chip. It is tight
because the trunks are confined to M5 and M6, a quarter of the M6 tracks
belong to the chip, and the flops are spread among 18 macros.

The ``clk_fab`` tree starts at its pin on the north edge and keeps to the
same trunk layers. Its 2,179 registers, 2,091 of them in the data FIFO of the
clock crossing, lie between x 38 and 170 um and between y 64 and 213 um in
the layout of R13. The tree therefore reaches over the block bank group and
the core strip, well south of the north band.


In release 3.0, at 666 ps, the clock tree stage reads 315.2 ps of
insertion and 57.5 ps of skew over every sink on placement estimates, and
the routed layout of the whole run R39 323.2 ps and 52.2 ps. On the routed
layout the registers arrive at 270.9 to 323.2 ps and the SRAM clock pins
at 271.9 to 307.3 ps, with 31.9 to 36.8 ps in each SRAM gate and 38.3 to
40.7 ps in each leaf buffer in ``LVT``. The closing round gave three
register branch cells another flavor and gave block buffer bank 0's leaf
buffer ``RVT``, which moved its pin 10.6 ps later with the derates (trial
R38, which R39 rebuilt).
The setup repairs before it had left the registers over 63.5 ps on the
layout of trial R33.
9 Power grid
============

Signals use M1 to M7, and power uses M8 and M9. The grid has M1 and M2 rails
along the standard-cell rows and straps on M8 and M9, joined by via stacks.
The macros' M4 supply pins are reached by stacks from M8. The block's supply
pins are its M9 straps.

The rails lie 0.27 um apart and the reserved M6 tracks 0.256 um apart, every
fourth track of the 0.064 um pitch. A straight stack from a rail would
therefore land on a reserved track on about a quarter of the rails. Each
stack jogs on M5 to the nearest free M6 track and stands on a free M7 track.

The straps are listed below. The M8 straps span the core from edge to edge,
with a strap of one supply 1.2 um inside each edge, so that no row lies more
than about 7 um from a strap of either supply. The M7 straps are single
minimum-width wires, and rows beyond the last M8 strap of a supply hang from
it on them alone. With 11 um from the last VDD strap to the north edge, the
drop in the top row was 2.8% of VDD (commit 959fc79).

=====  ===========  ==============  ================================================
Layer  Direction    Width           Pitch of each supply
=====  ===========  ==============  ================================================
M7     north-south  0.032 um        5.12 um, on the middle free track of a group
M8     east-west    1.6 um          11.927 um, from the core height (target 12 um)
M9     north-south  1.6 um          12 um, the block's supply pins
=====  ===========  ==============  ================================================

The static drop is at most 3% of the supply on each rail, with the power
of the workload run and the fixed SRAM power of section 4.4 (4.0 mW for
each ``fakeram_256x128`` and 2.5 mW for each ``fakeram_256x64``) added to
it. The block has no levels of its own, and its drop is measured from its
M9 straps as ideal sources. The drop of the chip's grid above the straps
adds to it, so the chip keeps its own drop within what the block leaves of
the 3% (integration notes, section 17.1).

10 Manufacturability rules
==========================

The DFM review of the product sets three rules. They are applied by script to
the installed kit at build time and measured on the final layout by the
project's scripts.

====================  ===========================================================
Rule                  Requirement
====================  ===========================================================
Clock trunk layers    trunk nets, root to the last buffer level, on M5 and M6 only
Pin-access padding    one site on each side of scan flops, clock gates and cells
                      with five or more signal pins
Reserved tracks       every fourth M6 and M7 track kept free of the block's wires,
                      vias, pins and straps, for the chip's feedthrough routes
====================  ===========================================================

SLVT cells are at most 35% of the cells.

11 Targets
==========

The targets of the block are collected below. Each is checked by sign-off or
by one of the project's scripts, as the verification plan describes.

=======================================  ==========================================
Target                                   Limit
=======================================  ==========================================
``clk_core``                             1.5 GHz, setup uncertainty 20 ps, hold 8 ps
``clk_fab``                              1.0 GHz, asynchronous
Scan shift                               200 MHz
``clk_core`` insertion delay             at most 380 ps
``clk_core`` skew                        at most 60 ps
Input stream budget                      285 ps, west edge
Output stream budget                     320 ps, east edge
Reference port budget                    500 ps each way, north edge
Outline                                  rectangle, 1.6 to 1 along east-west
Utilization                              62%
Signal layers                            M1 to M7
Power layers                             M8 and M9
SLVT share                               at most 35% of cells
Static IR drop, SRAMs at 4.0 or 2.5 mW   3% per rail
Padding                                  on every listed instance
Trunk wire                               on M5 and M6 only
Reserved tracks                          no block shape on one
Unmatched block                          at most 2,100 cycles
Block inside a match                     at most 1,050 cycles
Power, SRAMs at Liberty power            at most 95 mW
=======================================  ==========================================

The port budgets are the delay outside the block at each port, counted from
the mean clock arrival at the port registers. The power is taken in the
sustained workload of the testbench at the typical corner, with each SRAM
at its own Liberty power (sections 4.4 and 13). Sign-off's power figure
adds the fixed 69.0 mW of the drop analysis and is therefore held to
164 mW. The drop is taken with that fixed power in each SRAM (section 9).

12 Late changes
===============

Release 1.1 made its one functional change, ECO 1, on the released routed
database of release 1.0 and not as a new run from RTL, so that the released
layout and its sign-off stayed valid outside the change. The method is
described below as release 1.1 used it.

The released RTL, model, flow scripts and settings were kept as they were,
and the change was a set of patches that the build applied to a copy of the
sources. The patched copy was synthesized with the release's script. The
registers that were new, and the registers whose next state read a new one,
were grafted into the released database with their fan-in cones, matched to
it by register name, and the start cells that then drove nothing were
removed.

Every start cell kept its place and size. New cells were placed between
them, fill was cleared only where they went, and the new logic was repaired
by sizing new cells and adding buffers. A start path that a new load would
slow kept its load, because the new loads went behind a buffer of their
own. New flops were scan flops on an existing clock leaf of their own clock,
stitched into the chain of a near flop. The nets whose pins changed were
routed again incrementally. The ECO's sign-off compared its layout with the
released final DEF and bounded the cells added, removed and moved and the
nets rerouted.

ECO 1 adds the count of compressed blocks to the ``ENCODE`` reply
(interface, section 6.1). From release 2.0 the count is part of the RTL,
the model, the cases and the testbench, and the block is built from RTL.
The ECO's patches, its sign-off configuration, its views and the graft
stage, with its make targets and CI steps, left the main line with it.
Release 1.0 is built from commit 7ec9797 and release 1.1 from commit
31b626e.

13 Power
========

The power of the block is taken at the typical corner with the activity of
the sustained workload of the testbench (``test=workload``), and each SRAM
counts with its own Liberty power (section 4.4). The block must draw at
most 95 mW there. Sign-off's power figure holds the fixed SRAM power of the
drop analysis as well, 69.0 mW, so its limit is 164 mW.

The power of release 1.0 (R13) is split below, first as R13 counted it and
then with the SRAMs at their Liberty power alone. R13 reported the SRAMs as
one figure of 140.1 mW. Its parts are taken from the Liberty view (section
4.4), and the rest of the Liberty power is that of the address, data and
enable pins. Release 1.1 drew 204.1 mW in R15e, which is about 135 mW with
the SRAMs at their Liberty power alone.

===========================  =================  ======================
Part                         R13 as counted     Liberty power alone
===========================  =================  ======================
SRAMs, fixed part            69.0 mW            none
SRAMs, clock pins            67.8 mW            67.8 mW
SRAMs, other pins            about 1.0 mW       about 1.0 mW
SRAMs, leakage               2.3 mW             2.3 mW
Clock network                22.0 mW            22.0 mW
Registers                    26.6 mW            26.6 mW
Logic                        15.3 mW            15.3 mW
Total                        204.0 mW           about 135 mW
===========================  =================  ======================

Half of the block's power is therefore the clock pin energy of the 18
macros, which is drawn in every cycle in which a macro is clocked. Most
macros idle in most cycles. A table bank is read only for a probe at a
split point, about one byte in 256, a block buffer bank only when the input
writer, the scanner, an extend engine or the literal reader asks for it,
and a sequence memory once for each sequence written or read. Release 2.0 therefore
gates each macro's clock (section 4.4), so that a macro draws its clock pin
energy only in the cycles that may access it. The measured figures of
release 2.0 are listed below.

===========================  ==================================================
Figure                       Release 2.0
===========================  ==================================================
Gate open, table banks       1.7% to 1.9% of cycles
Gate open, buffer banks      12.4% to 17.7% of cycles
Gate open, sequence banks    0.04% and 0.09% of cycles
SRAMs                        7.93 mW (clock pins 5.09 mW)
Clock network                19.70 mW
Registers                    26.31 mW
Logic                        15.23 mW
Leakage, within the above    2.65 mW
Total                        69.17 mW, against the limit of 95 mW
===========================  ==================================================

These figures come from the whole run R29 (commit 51229d6). The gate
open shares are the macros' clock edges in the workload over its 17,853
cycles, from ``scripts/power_breakdown.py`` on R29's power check; they are
the same as in the whole run R24 (commit 908cb67), which drew 68.23 mW on a
layout placed before the queue entries became packed arrays.

Two other changes were considered and not made. Holding the macros'
address and data pins between accesses would save at most the energy of
those pins, about 1 mW in all. Holding the block buffer's write data alone
takes 1,024 flops, and the table would need a hold multiplexer on its late
address path. A swap of cells to a higher threshold voltage saves leakage
only, which is about 2.6 mW in R13. Of that, 2.3 mW is the SRAMs', which no
cell swap changes, so a swap could save at most about 0.3 mW.

14 Release 3.0
==============

14.1 Change
-----------

Release 3.0 is the block's 1.5 GHz speed grade, built again from RTL in
release 2.0's slot. ``clk_core`` runs at 666 ps in ``func``, and every
crossing and raw reset input is bounded at 666 ps in both modes. The ports
outside the three interfaces take a fifth of the period, 133 ps. The port
register skew limit is the larger of 5% of the period and 30 ps, 33.3 ps.
Every other target keeps its absolute value (section 11), and the
outline, pins, pin order, macro places, supply straps and manufacturability
rules are release 2.0's, so the abstract is unchanged. Because nothing else
moves with the period, the layout that closes at 666 ps also closes at
714 ps, the chip's slower bin.

The function is release 2.0's. The reference port carries 21.3 bytes a
core cycle at 666 ps (section 2.4), and the block inside one long match
takes 1,027 cycles in the workload, against 1,024 at 714 ps and the limit
of 1,050, so the read-ahead depth stays at 27 beats.

14.2 Budgets
------------

The budgets at the slow corner are listed below, with release 2.0's in
brackets. Setup takes 20 ps of uncertainty, and every cell and net 5% of
derate, the SRAM macros 10%.

=========================================  =====================================================
Path class                                 Budget at 666 ps
=========================================  =====================================================
Register to register, loops included       about 590 ps of clock to output, logic and wire (635)
Crossbar to SRAM address and data pins     about 520 to 550 ps, to the macro's 50 ps of setup
                                           (570 to 600)
SRAM read to the tag register              240 ps of clock to output in the macro with its
                                           derate, then compare and setup in what is left
                                           (an estimate, typical view only)
Input port to first register               361 ps less derate (409)
Register to output port                    326 ps less derate (374)
=========================================  =====================================================

The forward extension and the lane hash keep their single cycle, and the
probe keeps its stages, because the candidate FIFO is written in cycle 8,
at the bound (section 5.4). A slow probe stage is mended by moving logic
between its stages, by placement or by its macro branch, never by a new
stage.

A macro's clock branch trades time between the crossbar stage and the
read stage. The registers alone spread over about 47 ps, so under the
60 ps skew limit a macro pin may lie at most about 13 ps after the latest
register or before the earliest, and a later pin raises the hold
requirement at the macro's inputs by as much. The closing round holds
each pin between 50 ps before and 10 ps after the latest register, with
the derates (section 8.1).

Release 2.0 routes at 62.3%, with 44,778 um2 of cells and macros, and the
ceiling of 63% is 45,281 um2. Every buffer, upsized cell, hold buffer and
added register of release 3.0 must fit in the 503 um2 between them, 2.4%
of the standard cell area.

14.3 Implementation
-------------------

The timing analysis of release 2.0's layout at 666 ps and of its RTL built
for 666 ps is recorded in ``runs/`` (record ``r31_release_3_0``). The
layout missed by up to 36.9 ps in logic, not wire, in every unit, and the
flow's repair closed every class once the layout was built for the new
period. Release 3.0 therefore changes the implementation as follows.

* Synthesis runs at high effort, which gives about 3% fewer cells and
  more setup slack after the repair.
* The SRAM leaf buffers are built in LVT, so that the closing round can
  give a late macro pin SLVT and an early one RVT.
* The closing round also trims the register branches of ``clk_core``: a
  cell that drives late registers takes a faster flavor of the same
  outline, and one that drives early registers a slower one, to a spread
  of about 54 ps without derates.
* Each extend engine's candidate registers (``cand_pos``, ``cand_ref``,
  ``cand_limit``, ``delta``) and match registers (``match_start``,
  ``match_end``), and each queue entry's ``queue_pos`` and ``queue_delta``
  in the match selector, are clocked through a gate of their own (section
  3.2), 836 flops behind 12 gates, to hold the power near release 2.0's.

The floorplan, pins, straps, placement settings and the RTL's pipeline
stay as they were.

14.4 Measured figures
---------------------

The main figures of release 3.0 are listed below. They come from the whole
run R39 (commit 9c7a02d) and, for the SRAM pins, from the latency reading
on trial R38's layout, which R39 rebuilt.

=====================================  ==================================================
Figure                                 Release 3.0
=====================================  ==================================================
Setup slack, slow, ``func``            +14.7 ps at 666 ps
Hold slack, fast                       +7.3 ps
Port register skew, slow               29.1 ps (limit 33.3 ps)
``clk_core`` insertion, skew, slow     323.2 ps, 52.2 ps over every sink
SRAM clock pins, slow                  271.9 to 307.3 ps, 27.1 to 32.6 ps of slew
Power, workload, typical               71.28 mW (clock network 20.47 mW)
Static drop                            1.91% VDD, 2.13% VSS
Utilization, SLVT share                62.0%, 16.4% of 125,979 cells
=====================================  ==================================================


15 Release 3.1
==============

15.1 Change
-----------

Release 3.1 mends two defects of release 3.0 and is built again from RTL
in the same slot. Every target of release 3.0 holds, and the ports, pins,
pin order, outline and supply straps are unchanged.

* An ``ENCODE`` whose command packet had extra beats, or whose length was
  0, ran on the write position and end flag of the command before, and a
  candidate in flight from that command could be queued in it. The input
  port now clears its count, end flag and slot flags as the command beat
  is taken (section 4.2), and the selector drops its arriving candidates
  and its queue at the encode start (section 5.6).
* A held match whose backward and forward compares both stopped on errored
  bytes counted two errors or one, by whether its reads had returned when
  it was chosen. It now counts one, as the interface specification,
  section 7.4, requires.

The static drop is taken with the fixed SRAM power of section 4.4 added to
the workload's power, and sign-off's power figure, which holds that fixed
power too, is held to 164 mW (section 11).

15.2 Implementation
-------------------

The new netlist has 732 more cells than release 3.0's. Built with release
3.0's flow, it missed 666 ps by 26.3 ps at 312 endpoints in most classes,
so the flow changed as follows (record ``r41_release_3_1``).

* Setup repair runs at high effort in the tree stage, at global route and
  in the routed rounds.
* The slew round moves a clock gate whose enable misses the routed
  repair's margin, and whose output drives one buffer alone, below that
  buffer, and the closing round then trims the branches as they stand. The
  tree builder hangs a gate copy whose flops spread wide one buffer level
  early, and the output port's head gate, whose enable comes from
  ``m_axis_tready``, missed setup there.

15.3 Measured figures
---------------------

The main figures of release 3.1 are listed below. They come from the whole
run R50 (commit 4d35bb6).

=====================================  ==================================================
Figure                                 Release 3.1
=====================================  ==================================================
Setup slack, slow, ``func``            +3.0 ps at 666 ps
Hold slack, fast                       +6.7 ps
Port register skew, slow               29.2 ps (limit 33.3 ps)
``clk_core`` insertion, skew, slow     331.9 ps, 59.2 ps over every sink
Power, workload, typical               71.19 mW with each SRAM at its Liberty power
                                       (140.19 mW in sign-off's figure)
Static drop                            2.29% VDD, 2.58% VSS
Utilization, SLVT share                61.3%, 15.2% of 131,317 cells
=====================================  ==================================================
