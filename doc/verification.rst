.. ----------------------------------------------------------------------
.. verification.rst : test plan of the qzpe block
.. ----------------------------------------------------------------------

==============================
Qualicum-ZPE verification plan
==============================

1 Approach
==========

The block is verified against its specification and a bit-exact reference
model. The model implements the specification without any of the hardware's
shortcuts, and its frames are decoded by the ``zstd`` command to show that
they are valid. A self-checking top-level testbench, written from the
specification and not from the RTL, compares the block's output stream with
the model's expected output byte for byte. Because the frame depends only on
the data (specification, section 5.8), the comparison is exact under any
stall pattern and read latency.

The installed ``signoff`` command is the sign-off of the project. It runs the
testbench on the RTL and on the netlists, and checks equivalence, crossings,
timing, the layout and the decks. The project's scripts cover the
targets that the command does not measure (section 5).

2 Reference model and cases
===========================

The model ``model/qzpe_model.py`` takes input beats and a memory image and
returns output beats. The generator ``model/gen_cases.py`` writes all cases of
``tests/cases``, and ``model/check_decode.py`` decodes each frame of each case
with ``zstd``, using the reference as the patch source, and compares the result
with the file. The checks of the model are listed below.

=======================================  ==================================================  =====
Command                                  Check                                               Where
=======================================  ==================================================  =====
``python3 model/gen_cases.py --check``   committed cases equal a fresh generation            CI
``python3 model/check_decode.py``        each frame decodes to its file                      CI
``model/check_decode.py --self-test``    a corrupted frame is caught                         CI
=======================================  ==================================================  =====

A case holds the memory that the AXI slave serves, its error ranges if it
has any, and one or more segments of input beats with their expected output
and the most reference beats that each encode may read. An input beat can be
held back a given number of cycles after the beat before it. Each segment
after the first starts from a reset block.

The read bound of an encode is computed by the model from its table hits.
Every split point with a table hit may be extended, in its turn or ahead of
it, so each counts the beats of its raw match and the bytes on either side,
plus 27 beats for a whole backward chunk and 31 for the forward read-ahead
(specification, section 5.5). A hit inside the match of an earlier hit at
the same offset takes that result and reads nothing (interface
specification, section 9). The model credits this only where the result is
sure to be in an engine when the later hit arrives, which is when the
earlier hit is the first at its offset, becomes the held match and lies at
least 256 bytes below, and the encode has no more hits than the selector's
queue has entries (four). Otherwise the earlier hit can still wait for an
engine, or for its engine's setup, when the later one arrives.

3 Testbench runs
================

3.1 Runs
--------

The testbench has twelve runs, each named by ``+test=NAME`` and each reading
the case of the same name with a seed of its own. The runs ``repeat`` and
``boundary`` then go on with a further case (section 3.7). The runs
``onebyte``, ``tiny``, ``errors`` and ``stalls`` add random stalls on both
streams and on the reference port (``+stall``). The run ``manyseq`` holds the output once, for
4,000 cycles (``+hold_output=4000``, section 3.6). All twelve together take
less than 40 seconds.
They are listed below.

================  ==========================================================================
Run               Covers
================  ==========================================================================
``workload``      a reference of 34.5 KiB, three blocks of unmatched data, the reference
                  itself as a file of three blocks, and a block with two short matches among
                  16,200 literals followed by a block that is one match, with the output
                  never stalled, giving the throughput figures and the activity for power
``identical``     a file equal to its reference over three blocks, so that one match runs
                  across two block ends as continuations with a literal length of 0, then
                  a head whose backward compare crosses 15 KiB without a split point, and
                  behind it a 10 KiB match at another offset that is extended and ends
                  before the split point near its end arrives, which takes its result
``onebyte``       one-byte changes 1, 2 and 31 bytes past block ends, which leave
                  continuations too short to keep, changes whose next split point lies 400
                  to 700 bytes later, so that the back-extension runs past 256 bytes, one
                  byte inserted and one removed
``repeat``        each repeat offset code with  and without literals, including a literal
                  length of 0 on the second and third repeat offsets and on the first minus
                  one, then the case ``packets`` of command packets of several beats
``manyseq``       a block of 256 matches, the most that the selection allows, then a block
                  of varied literal and match lengths, with the output held while the
                  sequences of the first block are written, so that the third block waits
                  for its sequence memory
``tiny``          commands before any load, files of 0, 1, 31, 32 and 33 bytes, a short
                  compressed frame, a load of length 0
``errors``        a failed load, an encode with no reference, unknown opcodes, misaligned
                  and oversized loads, an oversized encode with its data drained, data with
                  no encode waiting, ``SHORT`` and ``LONG`` packets, a last beat with no
                  valid byte, a command in place of data, a command packet of two beats, and
                  matches cut at an errored beat, counted or not by the rule of the
                  interface specification, section 7.4
``boundary``      a reference starting 96 bytes below a 4 KiB boundary and ending inside a
                  beat with zeros after it, two split points of one word on one bank, a
                  match at reference position 0, candidates next to 4 KiB boundaries, two
                  pairs of overlapping matches, a file running on in zeros past the
                  reference end, and copies starting 1, 2 and 31 bytes before a block end,
                  then the case ``error_ends`` of a match with errored beats at both ends
``reset_core``    ``rst_core_n`` alone, in mid-traffic (section 3.2)
``reset_fab``     ``rst_fab_n`` alone, in mid-traffic
``reset_both``    both resets together, in mid-traffic
``stalls``        a compressed frame of mixed matches and literals and a raw frame under
                  random gaps in ``s_axis_tvalid``, random back-pressure on
                  ``m_axis_tready``, and random read address and read data latency and
                  stalls
================  ==========================================================================

Under ``+stall`` the input gaps, the output back-pressure and the read data
gaps come in phases of 200 to 1,000 cycles. For each phase each of the three
is drawn on its own as free, light (two gaps in eight cycles) or heavy (seven
in eight), with the chances 1 in 4, 1 in 2 and 1 in 4, so that the load
queue and the output buffers are seen both full and empty. The read address
channel stalls one cycle in three throughout. In ``workload`` and
``identical`` the read data returns 4 to 12 ``clk_fab`` cycles after its
address, without gaps or address stalls, and in the other runs without
``+stall`` 4 to 28 cycles after it, with a gap before one beat in 16 and the
address channel stalled one cycle in 16. The short latency lets the
10 KiB match of ``identical`` finish before the split point near its end
reaches the selector.

Every run but ``workload`` ends with commands of the testbench's own, after
its last segment and without a reset. Their expected replies and frames come
from the interface specification, sections 4, 6.1 and 7.2, from the frame
format and from the specification's gear hash and match table (sections 4.1
and 5.2), which the testbench computes for its own load. They are listed
below in the order in which they are sent. The case's error ranges are not
used during them. The three failed loads have bit 7 of their tag set, so that
their errored beats are answered with ``SLVERR``.

=====================================================  ===============================================
Command                                                Expected reply
=====================================================  ===============================================
``LOAD`` with tag ``0x26`` of 3,072 to 4,095 bytes at  ``OK``, flags 1, and the number of split points
the memory base                                        of the loaded bytes as entries
``ENCODE`` with tag ``0x25`` of 8 to 24 KiB, drawn so  a raw frame of blocks of 16 KiB, the window
that no split point of the file finds a table entry    from ``max(10, ceil(log2(L + n)))``, then ``OK``,
and each of the eight banks gets two probes or more    flags 1, the frame bytes and 0 sequences, with
                                                       no reference beat read
``LOAD`` of 2,040 bytes at the memory base, last beat  ``READ_ERROR``, flags 0, counts 0, errors 1
errored
``LOAD`` of 1,024 bytes at base + 2,112, beats 14 and  ``READ_ERROR``, flags 0, counts 0, errors 1
15 errored (the end of its first burst)
``LOAD`` of 8,704 bytes at base + 4,096, first beat    ``READ_ERROR``, flags 0, counts 0, errors 17
of each of its 17 bursts errored, only where the
memory image holds 12.5 KiB or more
``ENCODE`` with tag ``0x24`` of 1 to 32,768 bytes      a raw frame of blocks of 16 KiB, the window
drawn from the seed, with no reference loaded          from ``max(10, ceil(log2 n))`` and
                                                       ``Last_Block`` on the last block, then ``OK``,
                                                       flags 0, the frame bytes and 0 sequences
``STATUS``                                             L = 0, and the frames of the last segment
                                                       plus two
=====================================================  ===============================================

A file whose probes all miss has no candidate, so the encode with tag
``0x25`` has nothing to extend and must read no reference byte. Each byte of
that file that would make a split point with a table hit is drawn again, and
the file runs on past its drawn length until every bank has had two probes.

3.2 Reset runs
--------------

Each reset run cuts each segment but the last at five points in turn. The
points are during an encode, during a load with reads outstanding and the
read address channel stalled, after an output beat, at a random cycle, and
during a load that has issued its last burst while the data of that burst is
held back. In the last case the held burst is the only read open at the
reset, and its data returns 12 ``clk_fab`` cycles after the reset ends, so
that it meets the first cycles in which the clock crossings run again.
Each reset lasts the minimum length of the specification, 8 cycles of each
clock. Successive resets of a run start in successive eighths of the
``clk_fab`` cycle, so that they meet the clock crossings at different phases. In
``reset_both`` the two resets are asserted and released in a random order, a
little apart. The clock phase between ``clk_core`` and ``clk_fab`` follows the
seed or ``+fab_phase_ps``.

The first beat of the next segment is offered from the fourth ``clk_core``
edge of the reset on and held, so it is taken in the first cycle in which
``s_axis_tready`` rises.
The next segment then runs from the reset block and must match the model.
Between the segments of the other runs both resets are applied in the same
way. Each run also starts with a power-up reset of the minimum
length. The three reset runs start from a random state of all registers,
which the simulator's random initialization gives.

3.3 Checks in each run
----------------------

Each run makes the checks listed below. A run passes when its last line is
``BENCH PASS`` and no ``BENCH FAIL``, error, failed assertion or crash came
before.

==========================  ================================================================
Check                       Fails on
==========================  ================================================================
Output stream               any difference in ``tdata`` under ``tkeep``, ``tkeep``, ``tlast`` or
                            ``tuser`` from the expected beat
AXI slave                   a burst across a 4 KiB boundary, a read outside the loaded
                            reference, an address not a multiple of 32 or ``arlen`` above
                            15, and in every ``clk_fab`` cycle after reset ``arsize`` other
                            than 5, ``arburst`` other than INCR, ``arcache`` other than 0011
                            or ``arprot`` other than 000
Load bursts                 bursts of a ``LOAD`` that differ in start, length or split from
                            the interface specification, section 7.2, or a ``LOAD`` reply
                            before its last burst
Command end                 a ``LOAD`` or ``ENCODE`` reply of the last accepted command with a
                            read still open or ``arvalid`` high
Core reset alone            a new address taken while reads from before the reset are open,
                            where the address held at the reset and those taken within 8
                            ``clk_fab`` cycles after it count as from before
Handshakes                  ``tvalid`` dropped before ``tready``, data changed while stalled
Unknown values              an unknown value on ``m_axis_tvalid``, ``m_axi_arvalid``,
                            ``m_axi_rready`` or ``s_axis_tready`` after reset
Reset latency               ``m_axis_tvalid`` or ``s_axis_tready`` high from the third
                            ``clk_core`` edge of a reset, ``m_axi_arvalid`` or ``m_axi_rready``
                            high from the third ``clk_fab`` edge of ``rst_fab_n``,
                            ``m_axi_rready`` low from the fourth ``clk_fab`` edge of
                            ``rst_core_n`` alone while reads from before it are open, and
                            after that reset has ended while they are still open, or
                            ``s_axis_tready`` still low 8 ``clk_core`` cycles after the later
                            reset rises
Reference reads             more reference beats returned during an encode than its bound
                            from the case (section 2), counted from the acceptance of the
                            ``ENCODE`` to its reply or to the acceptance of the next command,
                            more reference bytes read than 2 x 16 KiB + 4 KiB for each block
                            of one long match, or any reference beat read by the closing
                            encode whose probes all miss
Output hold                 under ``+hold_output``, no cycle in which block k + 2 was all in
                            while block k was still being encoded (section 3.6)
Block count and errors      bits [127:112] or [111:96] of a reply other than the model's,
                            reported with the field's name before the whole beat is
                            compared, or a run in which no ``ENCODE`` reply had its block
                            count compared
Watchdog                    no transfer for too long, or a run past its cycle limit
==========================  ================================================================

The AXI slave answers ``SLVERR`` for each beat that touches one of the
case's error ranges while the last accepted command has bit 7 of its tag
set, so that one case can fail a load and then load the same reference
without error. It returns read data in order on one ID.

A command is accepted once the reply before it is in the output skid
buffer, so under back-pressure a ``LOAD`` reply can reach the port after the
next command was accepted. Such a reply is judged on the load's read state
at that acceptance.

3.4 Throughput figures
----------------------

The ``workload`` run measures the figures below. With the output not stalled,
the encoder writes a block as soon as the match side has finished it, so the
interval between two successive raw blocks of one frame at the output is the
time that the second block took to be scanned and resolved. The input side
cannot be used, because the two-block buffer lets the first blocks in at the
full input rate. The blocks of a long match are about 12 bytes each and
share output beats, so the rate inside a match is measured at the reference
port instead. The measured figures are those of the bench run of commit
228eb76.

=============================  ===============================================================  =========  ========
Figure                         Definition                                                       Limit      Measured
=============================  ===============================================================  =========  ========
``unmatched_block_cycles``     largest interval between the output beats that carry the last    2,100      2,048
                               bytes of two successive full raw blocks of one frame, with
                               ``m_axis_tready`` held high
``match_block_cycles``         ``clk_core`` cycles between the first returns of two reference   1,050      1,024
                               beats 16 KiB apart, around the middle of the reads of a frame
                               of one long match
Bytes a cycle in a match       16,384 divided by ``match_block_cycles``                         reported   16.0
=============================  ===============================================================  =========  ========

The frame for ``match_block_cycles`` has three blocks or more, each but the
last compressed with fewer than 256 literals, and the 16 KiB span keeps
2 KiB from both ends of its reads. The run fails when it finds no such
frame, too few reads, a missing beat in the span or an interval that is not
positive.

Sign-off reads ``unmatched_block_cycles`` as the figure
``bench_unmatched_block_cycles`` and ``match_block_cycles`` as
``bench_match_block_cycles``, and holds each to its limit. The stall after a
literal-heavy compressed block (specification, section 2.3) shows in the
block intervals that the run prints.

3.5 Mutants
-----------

Sign-off draws 30 mutants over all modules and 20 more in control logic, and
runs the twelve runs on each. Before the closing encode with no table hit and
the load cut with only its last read open were added, 26 of 30 and 16 of 20
were caught, and the eight mutants below survived. Two of them are now
caught. The read bound of each encode and the second segment of
``identical`` (section 2) were added for mutant 8, which still survives. The
others change nothing that the specification fixes at the ports, for the
reasons given after the table.

======  ===============================================  ==========================================================
Mutant  Change                                           Outcome
======  ===============================================  ==========================================================
7       ``hit`` of match table bank 1 stuck at 1         caught by the read bound in ``workload`` and ``stalls``,
                                                         and by the encode with no table hit in the other ten
                                                         runs, which reads 24 to 192 beats
21      bit 0 of ``outstanding`` inverted in the test    caught by ``reset_core`` at the load cut with only its
        of the fabric port's flush that keeps            last read open, where ``m_axi_rready`` falls after the
        ``m_axi_rready`` high                            reset has ended
8       the test ``eng_end <= in_pos`` of engine 3       survives, a finished match on engine 3 takes five
        stuck at 1 in the hold test of an arriving       hits, beyond the read bound's credit
        candidate
16      reset value of ``head_last`` of the output skid  survives, idle value only
        buffer inverted
90      bit 1 of the engine round robin pointer of       survives, grant order only
        buffer bank 6 stuck at 1
95      the emit term of ``walk_end`` of the literal     survives, changes no signal in use
        length table stuck at 1
97      ``queue_state == ENTRY_WAIT`` stuck at 0 for     survives, dispatch order only
        the third queue entry in ``wait_any``
102     reset value of ``flush_pending`` of the          survives, changes no port
        sequence encoder inverted
98      ``insert_q`` of match table bank 6 stuck at 1    survives from release 2.0, caught by the gate enable
        in its write term ``write_now``                  assertion, which sign-off's mutant build leaves out
99      ``entry_write`` of the sequence encoder's third  survives from commit dd3c4b8, changes no signal in use
        queue entry stuck at 1 in its load condition
======  ===============================================  ==========================================================

With mutant 7 a probe of bank 1 that finds no entry still reports a hit, at
reference position 0, so the selector extends a candidate that the table
does not hold. The candidate fails at its first byte and leaves the frame
unchanged, but it reads the reference. The closing encode has no table hit
at all, and each bank has at least two probes, so any read fails the run.

With mutant 21 the fabric port's flush lets ``m_axi_rready`` follow the free
count of the read data FIFO while exactly one read from before a core reset
is open. That count is 0 for three ``clk_fab`` cycles after the reset ends,
so ``m_axi_rready`` falls while data of an earlier read is still due, which
the specification, section 3.5, does not allow. The load cut of section 3.2
makes that read the only one open, with its data arriving after the reset.

Mutant 8 lies in the hold test of an arriving candidate, in the term of
engine 3 alone. Sign-off draws its mutants from the elaborated RTL, in which
the loop over the engines is unrolled, and the changed comparison belongs to
the pass for engine 3. Its result feeds both the decision to hold and the
engine that is named. With the mutant, a candidate that arrives at the offset
of engine 3 while that engine has finished with its end above the candidate
is not held. It is extended on an engine of its own and reads the reference
again. That extension finds the same match, and the candidate is dropped when
the finished match becomes the held match, so the frame, the reply and its
error count are unchanged. Only the number of reference reads can show the
mutant.

The read bound credits a candidate inside a finished match with no reads only
when the encode has at most four hits (section 2). Engines are granted lowest
first, and a candidate other than the queue head needs two free engines, so
an extension starts on engine 3 only as the queue head, while engines 0 to 2
each hold the extension of another hit. With the candidate inside its match
that makes five hits. Such a head is decided a few cycles after its extension
ends, unless the selector waits on the encoder, so the candidate must also
arrive in that window. The bound then counts the candidate's own extension,
which reads no more than its share, so no case can take the mutant past the
bound. The twelve runs on sign-off's mutant build give the same reads and end
cycles with the mutant as without it.

Three approaches were tried, and no case was kept. The first followed an
earlier reading of the mutant, by which a candidate inside any finished match
was held on engine 0 instead. It added a third segment to ``identical``, in
which a first match runs on engine 0 with a backward compare of 16,136 bytes,
a head at the same offset 12,800 bytes later waits on that engine, and a
match of 9,116 bytes at another offset starts on engine 1. When engine 0
finishes below the head, the head starts its own backward compare of 12,616
bytes on engine 2, and the split point near the end of the third match
arrives 58 cycles after that match has finished, while the head is still
undecided. With that reading written into a copy of the RTL the encode read
1,453 reference beats against a bound of 1,364 and the run failed, but on
sign-off's mutant build it read 1,280 beats with and without the mutant, as
the RTL does. The second looked for a case with the finished match on engine
3, which the dispatch rule above allows only with five hits, beyond the
bound's credit. The third looked for another check that follows from the
specification. The frame and the reply are unchanged, as shown above. A block
without matches has no candidate, and inside one long match every later split
point is dropped on arrival, so neither the throughput figures nor the read
bound for each block of one long match meets a candidate behind the held
match. Mutant 8 therefore stays a survivor.

Mutant 16 sets ``m_axis_tlast`` to 1 instead of 0 from a reset until the
first output beat, while ``m_axis_tvalid`` is low. The interface
specification gives ``tlast`` only with a beat, and AXI4-Stream leaves it free
otherwise, so no check follows from the specification. Every run gives the
same output, cycles and reads as without the mutant.

Mutant 90 makes the engine round robin of one buffer bank start its search at
engine 3 or at engine 0. Every request is still granted, because an engine
moves to the next bank after each grant. Only the cycle of a grant changes,
which the interface specification, section 9, leaves free. ``manyseq`` ends
2 cycles earlier (38,661 against 38,663) and reads 1 beat fewer, ``onebyte``
ends 2,614 cycles earlier (28,774 against 31,388) and reads 210 beats fewer,
and the other ten runs are unchanged.

Mutant 95 lets the counting walk of the literal length table end on its last
item when the description port is ready. That port is ready only while the
frame writer takes descriptions, which it does after the table build has
ended, so the term is never met during a counting walk. Every run is
unchanged.

Mutant 97 keeps the third queue entry from an early extension while it is
third, and lets the fourth go first. The frames and replies are the same.
The end cycle of nine runs moves by -3,133 cycles (``onebyte``, 10.0% faster)
to +4,233 cycles (``manyseq``, 10.9% slower). The encode of ``onebyte`` reads
254 beats fewer and that of ``manyseq`` 75 more, and every encode stays within
its bound. The specification states two throughput limits, 2,100 cycles for a 16 KiB block
without matches and the goal of 1,050 cycles for a 16 KiB block inside one
long match, and neither meets a queue with a third entry. A block without
matches has no candidate. Inside one long match every later split point lies
below the front of the open held match, so it is dropped on arrival and the
queue stays empty behind the held match. The specification, section 2.4, gives
no rate where extensions at different offsets overlap, and section 5.8 lets
candidates be extended ahead of their turn without giving a time for it. The
workload's figures are the same with the mutant as without it, 2,048 and 1,024
cycles, so no check that follows from the specification can tell the mutant
apart.

Mutant 102 puts a flush token into the sequence encoder's pipeline in the
first cycle after a reset. It leaves the pipeline six cycles later in the
sizing mode, which only raises the size-done pulse and the size total. No
pass can be running then, because a sequence needs a ``LOAD``, which first
clears the table for 256 cycles, and an ``ENCODE``, and each pass sets the
total and the size again. Every run is unchanged.

Sign-off draws its mutants from the RTL, so a change to the RTL can
change the draw. On the RTL of commit dd3c4b8, whose gated queue entries
are packed arrays, the reset value of ``flush_pending`` is drawn as mutant
103 in place of 102 (the same change, and the same reason), and mutant 99
is new. Each queue entry of the sequence encoder is clocked through its own
gate, which opens on ``entry_write`` or reset, and loads in every cycle in
which its clock runs only if ``entry_write`` holds. With the load
condition stuck at 1, the third entry also loads the read data in the
cycles of a reset, whose gate is then open. The reset marks every entry
empty, and an entry's data is taken only while the queue holds it, after
``entry_write`` has loaded it again, so by this argument from the RTL, which
is not a proof, no output changes. Sign-off could not try the survivors for
equivalence, since its prover cannot model the design's loop or cells, so
99 stays a survivor. In the whole run R29 sign-off catches 28 of 30 and 14
of 20, at the bars of 26 and 14.

Mutant 98 is new in release 2.0; release 1.1 caught it in ``repeat``. With
it, match table bank 6 writes in every cycle in which the lane of its last
read is accepted, not only in an insert's write cycle. Release 2.0 clocks
the macro only in a cycle with a clear, an insert's write or a request for
the bank, so 873 of those extra writes fall in cycles with the gate shut
and are lost, in a copy run with the gate enable assertion taken out, and
only 3 reach the macro, all in ``onebyte``. On sign-off's mutant build
(``+signoff_mutant=98``, against mutant 150, which switches none on) eleven
runs are unchanged. ``onebyte`` gives the same frames and replies but
reads 2,599 reference beats instead of 3,126, within its bound of 45,097,
and its segments end at 20,318 and 31,692 cycles instead of 20,224 and
31,388. Sign-off's equivalence proof of the mutant gave no answer, so it
stays a survivor. With the mutant on a copy of the sources and the
assertions kept, all 12 runs fail on the gate enable assertion of match
table bank 6; sign-off's mutant build leaves assertions out, so that does
not count. The testbench is locked in release 2.0, and the design is not
changed to remove a mutant, so it stays listed. Sign-off catches 28 of 30
and 15 of 20 on release 2.0's RTL (commit 5b4f245, run of ``--only
coverage,mutants``), against the bars of 26 and 14.

The figures above were taken on the RTL of commit 228eb76, which keeps 27
reference beats requested, by running the twelve runs on sign-off's mutant
build with each mutant switched on. Sign-off catches 28 of 30 and 16 of 20,
with the draw unchanged. On the RTL before commit 228eb76 this held both
before and after the read bound and the second segment of ``identical`` were
added, and on its RTL it holds with the bound of commit 739daf5. On the RTL
before commit 228eb76, the two closing encodes, the good load and the fifth
reset cut lengthened the twelve runs from 169 to 204 simulated microseconds
in all, and the new segment to 208. On the RTL of commit 228eb76 the twelve
runs take 204 microseconds (285,567 ``clk_core`` cycles). At commit 33c2d9a
sign-off again catches 28 of 30 and 16 of 20, with the six survivors of the
table above, and the workload gives 2,048 and 1,024 cycles. The times of the
CI set (lock, design, bench, coverage and mutants) are listed below. The
first four rows were measured on three CPUs of a shared machine, the first
three on the RTL before commit 228eb76 and the fourth on its RTL at commit
739daf5. The last row was measured at commit 33c2d9a on four of the 15 CPUs
of a shared machine.

=========================  =======  ========  =======  ===========
Testbench                  Bench    Coverage  Mutants  Whole set
=========================  =======  ========  =======  ===========
Before the closing checks  104 s    116 s     887 s    889 s
With the closing checks    111 s    116 s     824 s    825 s
With the read bound        125 s    135 s     885 s    887 s
RTL of commit 228eb76      81 s     87 s      799 s    800 s
Commit 33c2d9a             64 s     69 s      677 s    678 s
=========================  =======  ========  =======  ===========

3.6 Coverage
------------

Sign-off measures the line and branch coverage of the RTL over the twelve
runs, against a limit of 90% for each. Before the output hold was added, two
of the branches that no run took were the selector's waits on the encoder,
in ``qzpe_match_select``. They are ``SEL_BLOCK`` with the previous block
still held (``blk_valid`` set) and ``SEL_COMMIT`` with the sequence memory of
the block busy (``seq_slot_free`` clear for its slot).

Under ``+hold_output=N`` the testbench takes block k, the first block of a
frame with at least 16 beats of sequences and a compressed block k + 2, and
holds ``m_axis_tready`` low for N cycles from two beats into those
sequences. In ``manyseq`` this is block 0, which has 256 sequences and no
literals. Its buffer slot is released at once, so blocks 1 and 2 enter while
its bitstream waits at the output. Block 2 has two sequences and needs the
sequence memory of block 0, which the encoder frees only after block 0's
bitstream (interface specification, section 9), so the selector waits in
``SEL_COMMIT``. The frame and the replies are checked as in every other run.

The testbench sees only the ports, so it checks the condition for the wait
there. It counts the cycles in which the input has taken all of block k + 2
while more than 8 beats of block k are still to come, which is more than the
output path can keep, and the run fails when the count is 0. With the hold
of 4,000 cycles the count is 3,720. With ``+hold_output=1`` it is 0, and the
sign-off bench check fails on the line ``BENCH FAIL segment 0: the output
hold never kept block 0 encoding while block 2 was in``. The cycles spent in
each wait were read from the simulator's line coverage of the ``manyseq``
run alone, and are listed below.

======================================  ===========  =======================  =====================
Wait                                    Line         ``+hold_output=4000``    ``+hold_output=1``
======================================  ===========  =======================  =====================
``SEL_COMMIT``, sequence memory busy    883, else    2,608 cycles             0 cycles
``SEL_BLOCK``, previous block held      856, else    0 cycles                 0 cycles
======================================  ===========  =======================  =====================

The wait in ``SEL_BLOCK`` cannot be reached. The frame writer has a queue of
one block, and it accepts a block in the first cycle of ``blk_valid`` in which
the queue is empty. For ``blk_valid`` of block j to be still set when block
j + 1 reaches ``SEL_BLOCK``, the queue must still hold block j - 1. Block
j + 1 is written into the buffer slot of block j - 1, which the frame writer
releases only after that block's literals, and so only after it has taken
block j - 1 out of the queue. Block j is accepted in the cycle after that
take, or in the first cycle of its ``blk_valid`` if that comes later, and
the selector needs at least four cycles from one ``SEL_BLOCK`` to the next.
The first block of a frame, and the one block of an empty file, find the
queue empty, because an ``ENCODE`` starts only after the frame before it has
been written. This is an argument from the RTL, not a proof. Eight more
runs of the coverage build, on ``manyseq``, ``onebyte``, ``boundary``,
``identical`` and ``workload`` with holds of 2,000 to 12,000 cycles or random
stalls, gave 15,396 cycles in the ``SEL_COMMIT`` wait and none in the
``SEL_BLOCK`` wait.

The coverage that sign-off reports is listed below.

=========================  ==========================  ==========================
Testbench                  Lines                       Branches
=========================  ==========================  ==========================
Before the output hold     2,875 of 2,901 (99.104%)    1,110 of 1,129 (98.317%)
With the output hold       2,875 of 2,901 (99.104%)    1,112 of 1,129 (98.494%)
=========================  ==========================  ==========================

The second branch gained is the stall of the code stage of
``qzpe_seq_encode``, where the bitstream waits for the output. The
``manyseq`` run ends at 40,419 ``clk_core`` cycles against 38,663 without the
hold, and the twelve runs take 204 simulated microseconds. The mutant
figures of section 3.5 were taken before the hold was added. With the hold,
at commit eaaf9e9, sign-off again catches 28 of 30 and 16 of 20 mutants, with
the same six survivors, in 663 s on four CPUs.

3.7 Further cases
-----------------

The runs ``repeat`` and ``boundary`` go on after their closing commands with
the cases ``packets`` and ``error_ends``, from a reset of both kinds, so that
the testbench keeps its twelve runs. Neither run has ``+stall``, so each
hold of a beat is exact. The segments of the two cases are listed below with
the rule that each one checks.

==================  ==============================================  ==============================================
Segment             Contents                                        Expected
==================  ==============================================  ==============================================
``packets`` 0 to 2  with no reference, an ``ENCODE`` of 4,316       a frame of no byte and ``SHORT``, then a raw
                    bytes that a ``STATUS`` ends with no byte,      frame of 512 bytes with one last block of 503
                    then an ``ENCODE`` of 503 bytes as a command    bytes and ``OK`` with count 512, since the
                    packet of two beats, the second held back 2, 5  extra beat is discarded (interface
                    or 20 cycles, and its 503 bytes                 specification, sections 3.1 and 4.3)
``packets`` 3       a load of 16,000 bytes and four edited copies   the frames of the selection, which depend on
                    of 2,000 bytes, each command packet with two    the data alone (specification, sections 5.6
                    extra beats held back 1 to 6 cycles, and each   and 5.8)
                    copy's first split point 64 to 90 bytes in,
                    with a changed byte after it, so that the
                    first match rests on that split point alone
``packets`` 4       a load of 24,000 bytes with a split point       the frames, and no reference beat read by the
                    about every 96 bytes, then twice a copy of      ``ENCODE`` of 0 bytes or the one with no byte,
                    4,000 to 8,000 bytes, an ``ENCODE`` of 0 bytes  whose read bound is 0 (interface
                    and an ``ENCODE`` that a ``STATUS`` ends with   specification, section 7.3)
                    no byte, each command a packet of one to three
                    beats up to 80 cycles apart and the last beat
                    of the ``ENCODE`` with no byte 80 cycles late
``error_ends`` 0    a reference of 20,000 bytes with errored beats  errors 2 in each ``ENCODE`` reply, because a
                    at 992 and 4,992, and twice a file of 500       candidate counts at most once (interface
                    random bytes and reference bytes 1,000 to       specification, section 7.4)
                    8,999, whose first candidate's backward
                    compare stops on reference byte 1,023 and its
                    forward compare on 4,992, with the match kept,
                    and whose next candidate's backward compare
                    stops on 5,023
==================  ==============================================  ==============================================

The error count of ``error_ends`` does not depend on when the reads of the
first match return. The run draws the latency of each burst from 4 to 28
``clk_fab`` cycles, and the two encodes draw their own.

4 Assertions
============

The RTL carries the assertions below. They are checked in each testbench run
and removed by sign-off for its mutants.

=========================  ==========================  =====================================================
Unit                       Assertion                   Checks
=========================  ==========================  =====================================================
``qzpe_scanner``           probe latency               each accepted probe's result is registered within
                                                       8 cycles of its word entering the lanes
``qzpe_extend``            forward loop                the forward length advances by 16 in each cycle
                                                       with both operands present and no stop
``qzpe_scanner``           buffer read latency         block buffer data arrives two cycles after the
                                                       grant of the scanner's read
``qzpe_seq_encode``        sequence memory access      a read and a write never meet on one sequence
                                                       memory
``qzpe_sram_256x128``,     gate enable                 no access (``ce`` set) in a cycle with the macro's
``qzpe_sram_256x64``                                   clock gate shut, unless its test enable is set
=========================  ==========================  =====================================================

The gate enable assertion is seen to fail on a planted fault. Sign-off's
``faults`` check plants ``tests/faults/sram_gate_enable.patch`` in a copy
of the project, as the ``[[fault]]`` entry of ``signoff/qzpe.toml`` names
it, and passes only when the bench, which passes on the project, fails on
the copy. The patch drops the term of the cycle after an insert's read from
the match table's gate enable, so an insert's write falls in a cycle with
the gate shut. The check passed alone (1 of 1 items, 136 s) at commit
83480a1 and runs in CI with the bench. In a trial of the same patch on a
copy of the sources, every one of the 12 bench runs failed on the
assertion in a match table bank (``Assertion failed in
qzpe_tb.dut.u_match_table.g_bank[N].u_ram``), and the bench of the copy
without the patch passed 16 of 16 items.

5 Project checks
================

The project's scripts cover what the sign-off command does not measure.
They are listed below with the place where they run. A check that cannot run
fails.

===========================  ======================================  ========================================================  ================
Check                        Script                                  Holds                                                     Runs in
===========================  ======================================  ========================================================  ================
Floorplan check              ``scripts/check_floorplan.py``          placed layout and flow settings to utilization, aspect    CI
                                                                     ratio, keep-outs, pin sides and layers, macro
                                                                     orientation, chains and their clocks, routing layers
Route check                  ``scripts/check_route.py``              router markers of the routed stage, and the worst setup   CI
                                                                     and hold over both modes and corners after the three
                                                                     repair rounds, against the pending list
Synthesis equivalence        ``make equiv-synth``                    the synthesized netlist equal to the RTL                  CI
Layout equivalence           ``make equiv``                          the routed netlist equal to the RTL, through the placed   CI
                                                                     netlist
Gate enable fault            sign-off ``faults``                     the bench fails on the gate enable assertion on a copy    CI
                                                                     with a planted fault (section 4)
Outline                      ``scripts/checks/outline.py``           rectangular outline of 1.6 to 1 along east-west, 62%      ``make signoff``
                                                                     utilization
Clock tree                   ``scripts/checks/clock_tree.py``        ``clk_core`` insertion at most 380 ps and skew at most    ``make signoff``
                                                                     60 ps, at each corner and mode, after the clock tree
                                                                     stage and on the final layout
Clock slew                   ``scripts/checks/clock_slew.py``        slew at every pin of both clock trees, at each corner     ``make signoff``
                                                                     and mode, wherever the constraints limit the slew on
                                                                     clock paths
Trunk layers                 ``scripts/checks/clock_trunk.py``       each clock trunk wire on M5 or M6                         ``make signoff``
Padding                      ``scripts/checks/padding.py``           one free site on each side of each scan flop, clock gate  ``make signoff``
                                                                     and cell with five or more signal pins
Reserved tracks              ``scripts/checks/reserved_tracks.py``   no wire, via, pin or strap of the block on a reserved M6  ``make signoff``
                                                                     or M7 track
SLVT share                   ``scripts/checks/slvt_share.py``        SLVT cells at most 35% of the cells                       ``make signoff``
Scan shift simulation        ``scripts/checks/scan_shift.py``        a pattern shifted through each of the 18 chains of the    ``make signoff``
                                                                     final netlist in ``shift``, from ``scan_in`` to
                                                                     ``scan_out``
Four-state reset             ``scripts/checks/reset_state.py``       no unknown on a control output for 32 ``clk_fab``         ``make signoff``
                                                                     cycles after both resets of 8 ns, from an unknown
                                                                     start, on the RTL and on the synthesized netlist
===========================  ======================================  ========================================================  ================

Each layout script holds the final layout to its target and is seen to fail
on a broken copy of the layout. A failed RTL assertion during the four-state
reset simulation fails that check too.

The synthesized netlist is proved against the RTL on its own, with the
stages of synthesis as guidance. The layout equivalence check proves the
routed netlist equal to the RTL in two steps, and both must pass. The
placed netlist is proved against the RTL, with the stages of synthesis as
guidance, and the routed netlist is then proved against the placed one. The clock tree stage copies clock gates, and
a single proof of the routed netlist against the RTL ended without an answer
after 1,088 s. Registers are compared by their behaviour, not one to one,
and each state in which a netlist can power up must act as some state of the
netlist or RTL that it is compared with. Both steps hold ``scan_en`` at 0,
because the clock tree stage orders the chains anew, so the chains are left
to the scan shift simulation. Glitches on clocks and resets are not looked
for, and the 18 SRAM macros are compared at their pins. A step that ends
without an answer or runs past its budget of 20 minutes fails.

The check gave the results below on the netlists of R08 (release 1.0), on
three cores.
The change in the last two rows makes the NAND2 instance ``_120435_`` an
AND2.

================================  ==============  ================  =========
Candidate                         Golden          Result            Wall time
================================  ==============  ================  =========
placed netlist                    RTL             equivalent        43 s
routed netlist                    placed netlist  equivalent        15 s
final netlist                     placed netlist  equivalent        12 s
routed netlist, one gate changed  placed netlist  no answer, fails  64 s
placed netlist, one gate changed  RTL             no answer, fails  1,101 s
================================  ==============  ================  =========

``make equiv`` took 59 s for both steps on the routed netlist. For the
changed routed netlist, the log names ``_120435_`` as the suspect. A fault
can end without an answer rather than as a difference, so a failing step can
take up to its whole budget. The proofs of release 2.0, with the SRAM
clock gates, took the times below.

==============================  ==============  ====================================
Candidate                       Golden          Result and wall time
==============================  ==============  ====================================
synthesized netlist             RTL             equivalent, 35 s
placed netlist                  RTL             equivalent
routed netlist                  placed netlist  equivalent, both steps 50 s together
==============================  ==============  ====================================

These figures come from CI on a clean clone of commit 33ae1af, whose
layout is that of trial R27 (15 of 15 steps passing). On commit 908cb67,
R24's layout, the same proofs passed in 36 s and 61 s.

The block is one level, so no flat timing across levels is needed.

6 Sign-off
==========

The sign-off command checks the groups below. CI runs the lock, design,
bench, coverage and mutant checks on each landing (coverage from RTL freeze
on), and ``make signoff`` runs all checks from a clean checkout.

==========  ====================================================================================
Group       Checks
==========  ====================================================================================
function    the testbench on the RTL and on the netlists, coverage, mutants
logic       equivalence, structure, clock-domain crossings
timing      setup and hold in each mode at the slow and fast corners with extracted
            parasitics and 5% OCV, port budgets, skew at port registers, slew, capacitance,
            fanout
layout      placement, routing, antennas, the power grid, static IR drop
decks       DRC and LVS
project     the locked files and the goals, among them ``bench_unmatched_block_cycles``,
            ``bench_match_block_cycles`` and, from release 2.0, ``power_mw``
==========  ====================================================================================

The SRAM views are typical only, so each timing and power figure that rests
on them is an estimate.

7 Outside sign-off
==================

A run with a reference of 2 MiB, which fills the match table, does not fit
the testbench's budget of 40 seconds and is not among the twelve runs. Its
status is kept with the run records in ``runs/``, which say for each run what
was run and what was not.

8 Release 2.0
=============

8.1 Gated SRAM clocks
---------------------

Release 2.0 gates the clock of each SRAM macro (specification, section
4.4) and keeps the testbench of release 1.1 unchanged, so the workload and
every check of section 3 stay as they were. The gating is verified as
follows.

* The gate enable assertion of section 4 fails any access in a cycle with
  the gate shut, in every run, and sign-off's ``faults`` check shows it
  failing on a planted fault.
* The workload run must still measure at most 2,100 and 1,050 cycles. The
  bench run of commit 83480a1 measures 2,048 and 1,024, as before.
* The synthesized netlist is proved against the RTL, and the routed
  netlist through the placed one, in CI (section 5).

8.2 Netlist simulation
----------------------

Sign-off runs the testbench on the netlists as well as on the RTL. There
the macros are simulated by their own model. A macro whose gate is open
while its ``ce`` is clear sets its read data unknown, and a shut gate
leaves the read data as it was, so an idle macro's read data can be
unknown in any cycle but the one after its read. The RTL uses read data
only in that cycle, and the unknown must reach no output. On the output
stream an unknown bit of ``tdata`` under ``tkeep``, or of ``tkeep``,
``tlast`` or ``tuser``, differs from the expected beat, and an unknown
``m_axis_tvalid``, ``m_axi_arvalid``, ``m_axi_rready`` or ``s_axis_tready``
fails the check of unknown values (section 3.3). The result on the
netlists of release 2.0 is
that sign-off's ``gatesim`` check passed 24 of 24 items in R24 (commit
908cb67), on the synthesized and the final netlist.

8.3 Coverage and mutants
------------------------

The testbench is locked as release 1.1 has it, so a coverage hole or a
surviving mutant cannot be answered with a new case. The bars stay those of
sign-off, 90% of lines and 90% of branches, 85% of the 30 mutants over all
modules and 70% of the 20 in control logic. A survivor that is not among
those of section 3.5 is listed there with the reason why no check at the
ports can tell it apart. A mutant that holds a gate enable on, for
example, changes only the power and is expected to survive. The figures of
release 2.0 are listed below.

=======================  ==========  ============================================
Figure                   Bar         Release 2.0
=======================  ==========  ============================================
Line coverage            90%         99.1%, 2,883 of 2,909
Branch coverage          90%         98.5%, 1,112 of 1,129
Mutants, all modules     85% of 30   28 of 30
Mutants, control logic   70% of 20   14 of 20
New survivors            listed      mutants 98 and 99 (section 3.5)
=======================  ==========  ============================================

These figures come from the whole run R29 (commit 51229d6). The whole run
R24 (commit 908cb67), before the gated entries became packed arrays, gave
the same coverage and 15 of 20 in control logic.

8.4 Block count
---------------

Bits [127:112] of the ``ENCODE`` reply hold the count of compressed blocks
(interface specification, section 6.1). The field came in release 1.1 as
ECO 1, whose patches to the RTL, model and testbench a build applied to a
copy of the sources, with a fault run of its own. From release 2.0 the
field is part of the RTL, the model and the cases, and the testbench
compares it in every reply (section 3.3). In release 1.1 the twelve runs
compared it in 70 ``ENCODE`` replies.

One gap stays open. The largest count that a case reaches is 9, in
``manyseq``, so bits [127:116] of the field are only seen at 0. A fault that
holds one of them at 0, for example a count register of 4 to 15 bits, would
pass the testbench. The equivalence proofs tie each netlist to the RTL, not
the RTL to the specification, so they do not close the gap, and the locked
testbench cannot gain a case for it.

9 Release 3.0
=============

9.1 Two clock periods
---------------------

Release 3.0 runs ``clk_core`` at 666 ps and keeps the testbench of release
2.0 unchanged. Sign-off runs the bench at the first clock's period alone,
0.666 ns, so the clock ratio at the reference port is the new one there.
The chip's slower bin runs the same layout at 714 ps, and ``make
bench-slow-bin`` runs every one of the twelve runs at ``+period_ns=0.714``
in the simulator's Verilator mode, in CI (``scripts/bench_period.py``). It
passes only where each run ends with ``BENCH PASS``, exits 0 and prints no
``BENCH FAIL``, and it failed as it should on a case file cut short, on an
output beat changed by one digit, on a missing case folder and on a
time-out of 1 s. The kit's SRAM models OR the written data into the old
word, so the run takes copies in its build folder that store the data as
written, as sign-off's own models do.

The throughput figures of the workload at both periods are listed below.

=========================  =============  =============  ===========
Figure                     0.666 ns       0.714 ns       Limit
=========================  =============  =============  ===========
Unmatched block            2,048 cycles   2,048 cycles   2,100
Block inside a long match  1,027 cycles   1,024 cycles   1,050
=========================  =============  =============  ===========

The long-match block takes 3 cycles more at 666 ps, because the reference
port delivers 21.3 bytes a core cycle there against 22.9 (specification,
section 2.4). The read-ahead depth of 27 beats covers it, so it stays.

9.2 Register gates
------------------

Release 3.0 gates the candidate and match registers of each extend
engine and the queue entries of the match selector (specification,
section 3.2). Each gate's enable is the register's former load condition,
and the load condition is taken out of the register's own logic, so that
an enable held on changes the registers' values and is not a redundant
term. The bench, coverage and mutants were run on the change before it
was committed (commit 3796280): the bench passed its 16 items, coverage
was 99% of lines and branches, and sign-off caught 28 of 30 mutants and
14 of 20 in control logic. The survivors are those of release 2.0
(section 3.5), so the change draws none in control logic, which sits at
its bar of 14.

A first set of 40 gates, over the extend engines' limit, chunk, span,
result, range, back and miss registers as well, also passed the bench and
the mutants, but its layout missed 666 ps and it was not taken (run
record ``r31_release_3_0``, section 5.3).

9.3 Figures
-----------

The verification figures of release 3.0 are listed below.

=========================  ==========  ============================================
Figure                     Bar         Release 3.0
=========================  ==========  ============================================
Bench at 0.666 ns          every run   16 of 16 items
Bench at 0.714 ns          every run   12 of 12 runs (CI)
Line coverage              90%         99.2%, 2,887 of 2,911
Branch coverage            90%         98.4%, 1,107 of 1,125
Mutants, all modules       85% of 30   28 of 30
Mutants, control logic     70% of 20   14 of 20
New survivors              listed      none
Netlist simulation         every run   24 of 24 items
=========================  ==========  ============================================

These figures come from the whole run R39 (commit 9c7a02d) and from CI on
the same commit. The uncovered lines of ``qzpe_extend.sv`` are the
conditions that release 2.0 left uncovered, at their new lines.

10 Release 3.1
==============

10.1 Tests of the two defects
-----------------------------

The cases ``packets`` and ``error_ends`` (section 3.7) were written from
the interface specification before the RTL changed. On release 3.0's RTL
the testbench passes 14 of its 16 items: ``repeat`` fails at the output
beat 3 of ``packets`` segment 0, and ``boundary`` at the errors field of
``error_ends``, which replies 3 where 2 are due. On release 3.1's RTL
every item passes, at 4, 6, 8 and 10 lanes as well, and the block cycles
of the workload stay 2,048 and 1,027.

Two weaknesses remain. The reads that an ``ENCODE`` issues after a command
beat has been taken while it waits for its data are not counted against any
read bound of a case. The clears of the match selector's arrival registers
and queue at the encode start may find them empty in every case, so a
mutant that removes them can survive.

10.2 Figures
------------

The verification figures of release 3.1 are listed below.

=========================  ==========  ============================================
Figure                     Bar         Release 3.1
=========================  ==========  ============================================
Bench at 0.666 ns          every run   16 of 16 items
Bench at 0.714 ns          every run   12 of 12 runs (CI)
Line coverage              90%         99.2%, 2,892 of 2,916
Branch coverage            90%         98.5%, 1,109 of 1,126
Mutants, all modules       85% of 30   28 of 30
Mutants, control logic     70% of 20   14 of 20
Netlist simulation         every run   24 of 24 items
=========================  ==========  ============================================

These figures come from the whole run R50 (commit 4d35bb6) and from CI on
the same commit.
