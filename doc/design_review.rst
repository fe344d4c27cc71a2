.. ----------------------------------------------------------------------
.. design_review.rst : findings of the plan reviews and their fixes
.. ----------------------------------------------------------------------

========================
Qualicum-ZPE plan review
========================

1 Scope
=======

The plan of the block was reviewed before design work, from the requirements
and the plan alone. Concrete cases were worked through it, its budgets were
computed again, and only faults that could be shown with a failing case were
kept. The plan was then changed as each fix says. A second review covered the
later changes to the match selection and the input stream, which came from
working the normative selection through block ends, overlapping matches and
read timing. The plans of ECO 1, release 2.0 and release 3.0 were reviewed
in the same way (sections 4, 5 and 6).

Each row gives the failing case, its severity, the fix or the reason for none,
and the test or run that covers it. Runs of the testbench are named as
``test=NAME``, and the checks are described in the verification plan.

2 First review
==============

The findings of the first review are listed below, the serious ones first.

+------+------------------------------------------+----------+----------------------------------------------+--------------------------------+
| No.  | Failing case                             | Severity | Fix, or reason for none                      | Covered by                     |
+======+==========================================+==========+==============================================+================================+
| 1    | A core reset arrives while the fabric    | Serious  | The fabric port completes the pending        | ``test=reset_core``, with the  |
|      | port presents an address that the fabric |          | address, discards the data of all reads      | address channel stalled and    |
|      | has not taken, or with reads             |          | issued before the reset, and takes no new    | four bursts outstanding, then  |
|      | outstanding. The address goes out after  |          | address until its address register is empty  | a load and an encode checked   |
|      | the reset uncounted, so every later      |          | and its count is zero.                       | against the model              |
|      | burst is routed one read late, and       |          |                                              |                                |
|      | discarding data until the count is zero  |          |                                              |                                |
|      | also discards a new load's first read.   |          |                                              |                                |
+------+------------------------------------------+----------+----------------------------------------------+--------------------------------+
| 2    | A 512-byte verification window around a  | Serious  | The reference fetch splits each request at a | the testbench's AXI slave      |
|      | beat-aligned candidate crosses a 4 KiB   |          | 4 KiB boundary.                              | fails any burst that crosses a |
|      | boundary for 15 of the 128 start         |          |                                              | boundary, in each run, and     |
|      | positions in a page.                     |          |                                              | ``test=boundary`` puts bases   |
|      |                                          |          |                                              | and candidates near boundaries |
+------+------------------------------------------+----------+----------------------------------------------+--------------------------------+
| 3    | A file equal to the reference followed   | Serious  | All reads and both compare directions are    | ``test=boundary`` (zeros past  |
|      | by 4 KiB of zeros, with zeros in memory  |          | clipped to the loaded reference. The loaded  | the end, a match at reference  |
|      | after the reference, matches 4 KiB past  |          | length resets to 0 and disables probes, and  | position 0), ``test=tiny`` (an |
|      | the reference end and decodes wrongly. A |          | tag 0 marks an empty entry.                  | encode with no reference), the |
|      | back-extension below position 0 gives an |          |                                              | AXI slave failing reads        |
|      | offset before the prefix. With no        |          |                                              | outside the reference          |
|      | reference loaded, stale entries give     |          |                                              |                                |
|      | candidates.                              |          |                                              |                                |
+------+------------------------------------------+----------+----------------------------------------------+--------------------------------+
| 4    | A read of engine 0 returns SLVERR with   | Serious  | A command ends only after all reads that it  | ``test=errors``, with an error |
|      | three more bursts outstanding. The       |          | issued have returned. A load error leaves no | during a load and during an    |
|      | command ends at once, and the next       |          | reference loaded and replies READ_ERROR. In  | encode, each followed by a     |
|      | command's first read is answered by old  |          | an encode the bytes of an errored beat       | command checked against the    |
|      | data.                                    |          | compare as unequal, so the match is cut      | model                          |
|      |                                          |          | there, the frame stays valid and the reply   |                                |
|      |                                          |          | counts the cut matches. The plan dropped the |                                |
|      |                                          |          | candidate instead, which cannot be built,    |                                |
|      |                                          |          | because a long match is held while its       |                                |
|      |                                          |          | forward compare runs.                        |                                |
+------+------------------------------------------+----------+----------------------------------------------+--------------------------------+
| 5    | Gated register groups miss a synchronous | Serious  | Each functional clock gate is open while the | the four-state reset           |
|      | reset, so they stay unknown in the four- |          | synchronized reset of its domain is          | simulation, and                |
|      | state simulation or resume from stale    |          | asserted.                                    | ``test=reset_core`` during an  |
|      | state after a reset in mid-operation.    |          |                                              | encode                         |
+------+------------------------------------------+----------+----------------------------------------------+--------------------------------+
| 6    | In a file equal to its reference, the    | Serious  | A candidate on the offset of a live          | ``test=identical`` and         |
|      | split points near 512, 768 and 1,024     |          | extension and behind its front issues no     | ``test=workload``, which       |
|      | bytes hit one offset before the first    |          | read and takes that extension's result, and  | report the bytes a cycle       |
|      | hit returns. Four engines extend one     |          | the scanner jumps to the extension's leading | inside a match                 |
|      | match, about 65,000 reference bytes are  |          | position. Overlapping extensions at          |                                |
|      | read a block, and the rate falls to      |          | different offsets share the port, which is   |                                |
|      | about 6 bytes a cycle.                   |          | the one stated case below 16 bytes a cycle.  |                                |
+------+------------------------------------------+----------+----------------------------------------------+--------------------------------+
| 7    | A match longer than a block ends at the  | Serious  | The extension goes on into the next block at | ``test=identical`` (three      |
|      | block end. The next block skips 64 bytes |          | the same offset and is written as that       | blocks or more),               |
|      | and waits for a split point and a round  |          | block's first sequence, with a literal       | ``test=repeat`` (the offset    |
|      | trip, so the rate falls to 13.7 to 15.4  |          | length of 0 and the repeat-offset rules for  | equal to each repeat offset    |
|      | bytes a cycle and each block starts with |          | that case.                                   | with a literal length of 0)    |
|      | about 121 literals.                      |          |                                              |                                |
+------+------------------------------------------+----------+----------------------------------------------+--------------------------------+
| 8    | With one register per named stage and a  | Serious  | The crossbar drives the SRAM address pins    | the RTL assertion on probe     |
|      | separate address register at the macro,  |          | directly and the tag compare is registered   | latency, ``test=boundary``     |
|      | a probe takes 8 cycles before any        |          | at the bank, so a result is written into the | (two split points of one word  |
|      | arbitration wait, and the return from    |          | candidate FIFO in cycle 8 of the pipeline of | on one bank)                   |
|      | the farthest bank takes a ninth.         |          | seven stages. A pass is cut at a probe that  |                                |
|      |                                          |          | meets another on its bank, and the word      |                                |
|      |                                          |          | enters again from there. No probe is         |                                |
|      |                                          |          | dropped, because the selection examines each |                                |
|      |                                          |          | split point.                                 |                                |
+------+------------------------------------------+----------+----------------------------------------------+--------------------------------+
| 9    | The encoder budget was set against a     | Serious  | The FSE build takes at most 110 cycles and   | ``test=workload``, a literal-  |
|      | scan of 2,048 cycles, but a block that   |          | the sizing pass one cycle a sequence. The    | heavy compressed block         |
|      | is one match scans in about 1,040. A     |          | specification states the remaining stall of  | followed by a long match, with |
|      | compressed block with two short matches  |          | at most about 120 cycles, once.              | the stall reported             |
|      | has 16,320 literal bytes, which take     |          |                                              |                                |
|      | 1,020 cycles after the table build and   |          |                                              |                                |
|      | sizing pass, so the next block waits for |          |                                              |                                |
|      | its buffer.                              |          |                                              |                                |
+------+------------------------------------------+----------+----------------------------------------------+--------------------------------+
| 10   | Rails lie 0.27 um apart and reserved M6  | Serious  | Each stack jogs on M5 to the nearest free M6 | the reserved-track check on    |
|      | tracks 0.256 um apart, so a straight via |          | track and stands on a free M7 track.         | the final layout, and the grid |
|      | stack lands on a reserved track on about |          |                                              | and drop checks of sign-off    |
|      | a quarter of the rails, and those rails  |          |                                              |                                |
|      | cannot be connected.                     |          |                                              |                                |
+------+------------------------------------------+----------+----------------------------------------------+--------------------------------+
| 11   | A file of 0 bytes has no data packet,    | Minor    | An encode of length 0 takes no data packet   | ``test=tiny``                  |
|      | and a frame needs one block marked last. |          | and writes one empty raw block marked last.  |                                |
+------+------------------------------------------+----------+----------------------------------------------+--------------------------------+
| 12   | Valid outputs stay high for two to three | Minor    | None in logic, because a raw reset may reach | the testbench check that each  |
|      | cycles after the port reset falls, until |          | only synchronizers. The specification states | valid falls within three       |
|      | the synchronized reset reaches their     |          | the latency and the integration notes ask    | cycles, in                     |
|      | registers.                               |          | that it be allowed for.                      | ``test=reset_core``,           |
|      |                                          |          |                                              | ``test=reset_fab`` and         |
|      |                                          |          |                                              | ``test=reset_both``            |
+------+------------------------------------------+----------+----------------------------------------------+--------------------------------+
| 13   | After a changed byte the first usable    | Minor    | Back-extension issues further bursts until a | ``test=onebyte``, checked      |
|      | split point lies more than 256 bytes     |          | mismatch, the pending literals, the block    | against the model              |
|      | later about half the time, and a back-   |          | start or reference position 0.               |                                |
|      | extension limited to 256 bytes leaves    |          |                                              |                                |
|      | the unchanged bytes before it as         |          |                                              |                                |
|      | literals.                                |          |                                              |                                |
+------+------------------------------------------+----------+----------------------------------------------+--------------------------------+
| 14   | The strip widths of the plan added up to | Minor    | The floorplan derives the logic strips from  | the floorplan check in CI      |
|      | 1.3 um more than the core width.         |          | the width left by the bank groups and the    |                                |
|      |                                          |          | sequence column, in fixed shares.            |                                |
+------+------------------------------------------+----------+----------------------------------------------+--------------------------------+

3 Second review
===============

The cases of the second review are listed below. Each changed the
architecture and is part of the specification.

+------+------------------------------------------+----------+----------------------------------------------+--------------------------------+
| No.  | Failing case                             | Severity | Fix, or reason for none                      | Covered by                     |
+======+==========================================+==========+==============================================+================================+
| 15   | A match crosses a block end by 1 or 2    | Serious  | Each part of a match that is written as a    | ``test=boundary`` (copies that |
|      | bytes. The part in one block is shorter  |          | sequence is at least 32 bytes long in each   | start 1, 2 and 31 bytes before |
|      | than the format's minimum match, so the  |          | block. A shorter part stays literals and the | a block end), ``test=onebyte`` |
|      | frame cannot be decoded.                 |          | pending literal start does not move.         | (continuations of 1, 2 and 31  |
|      |                                          |          |                                              | bytes past a block end)        |
+------+------------------------------------------+----------+----------------------------------------------+--------------------------------+
| 16   | Two long overlapping matches both run    | Serious  | The lazy choice compares lengths only up to  | ``test=boundary`` (two         |
|      | past the block end. Choosing the longer  |          | the end of the current block, and only the   | overlapping long matches)      |
|      | needs bytes beyond the next block, while |          | winner continues into the next block.        |                                |
|      | neither block can be released before the |          |                                              |                                |
|      | choice, so the two-block buffer          |          |                                              |                                |
|      | deadlocks.                               |          |                                              |                                |
+------+------------------------------------------+----------+----------------------------------------------+--------------------------------+
| 17   | Data beats arrive with no encode open,   | Serious  | Data beats with no encode waiting are        | ``test=errors``,               |
|      | for example the rest of a packet cut by  |          | accepted and discarded up to and including   | ``test=reset_core``,           |
|      | a reset or the data of a rejected        |          | their last beat.                             | ``test=reset_fab``,            |
|      | encode, and are taken as commands.       |          |                                              | ``test=reset_both``            |
+------+------------------------------------------+----------+----------------------------------------------+--------------------------------+
| 18   | A candidate ahead of a live extension at | Serious  | Such a candidate is held without reads until | ``test=identical``,            |
|      | the same offset starts a second          |          | the extension's front passes it and then     | ``test=workload``              |
|      | extension of the same match, which reads |          | takes its result, or is extended alone if    |                                |
|      | the same reference bytes twice and can   |          | the extension stops short of it.             |                                |
|      | give a duplicate sequence.               |          |                                              |                                |
+------+------------------------------------------+----------+----------------------------------------------+--------------------------------+
| 19   | With speculative extensions, the frame   | Serious  | The selection is a normative algorithm and a | each run compares the output   |
|      | bytes depend on read latency, so the     |          | function of the data only. Speculation in    | byte for byte, ``test=stalls`` |
|      | testbench cannot compare them with the   |          | the hardware decides only what is computed   | with random stalls and         |
|      | model.                                   |          | early and does not change the result.        | latencies                      |
+------+------------------------------------------+----------+----------------------------------------------+--------------------------------+

4 ECO 1 review
==============

The plan of ECO 1, a 16-bit count of compressed blocks in bits [127:112]
of the ``ENCODE`` reply made on release 1.0's routed database, was reviewed
from the requirements, the released block and the plan. The field's
definition was found sound for ``OK``, ``SHORT``, ``LONG``, a length of 0, a
replaced data packet, no reference and read errors. The five faults below
were shown and the plan was changed as each fix says. Run R15 is the ECO's
layout and its sign-off, with its record among the run records. The make
targets named below belong to release 1.1 and are kept in its commit
(31b626e).

+------+------------------------------------------+----------+----------------------------------------------+--------------------------------+
| No.  | Failing case                             | Severity | Fix, or reason for none                      | Covered by                     |
+======+==========================================+==========+==============================================+================================+
| 20   | Release 1.0 proves its routed netlist    | Serious  | The patched synthesized netlist is proved    | ``make eco-equiv-synth`` (CI), |
|      | through its placed netlist, which has no |          | against the patched RTL, and the ECO's final | ``make eco-equiv`` (``make     |
|      | count registers and a constant 0 in the  |          | netlist against that netlist, each timed. An | signoff``), sign-off's equiv   |
|      | field, so that route cannot prove the    |          | undecided proof fails.                       | and rtl checks of ECO 1, R15   |
|      | ECO.                                     |          |                                              |                                |
+------+------------------------------------------+----------+----------------------------------------------+--------------------------------+
| 21   | CI stops at release 1.0's detailed route | Moderate | CI runs the patch, the patched bench and its | the CI times in the README,    |
|      | and already takes about 18 minutes,      |          | fault run, the patched synthesis and its     | R15                            |
|      | while the ECO starts from the final      |          | proof, and the layout stage and its proof    |                                |
|      | stage.                                   |          | were kept in CI only once the whole measured |                                |
|      |                                          |          | within about 30 minutes (28 min 50 s).       |                                |
+------+------------------------------------------+----------+----------------------------------------------+--------------------------------+
| 22   | A routed repair resizes a start cell and | Serious  | Start cells are locked and held from repair, | sign-off's frozen check of ECO |
|      | legalizes, which moves it and fails the  |          | new logic is repaired by sizing new cells    | 1 (0 cells moved), R15         |
|      | frozen placement. Sign-off reads the     |          | and adding buffers, and the frozen start is  |                                |
|      | start from DEF, not from the layout      |          | release 1.0's final DEF.                     |                                |
|      | tool's database.                         |          |                                              |                                |
+------+------------------------------------------+----------+----------------------------------------------+--------------------------------+
| 23   | A bound on rerouted nets set before the  | Moderate | Cell bounds come from the cone lists before  | the goals of ECO 1 and the ECO |
|      | run cannot allow for the router, which   |          | the layout run, the moved-cell and rerouted- | record, R15                    |
|      | moves neighbours and can stop on         |          | net bounds from a first trial of the stage   |                                |
|      | untouched nets without access points.    |          | with a stated margin. The stage may destroy  |                                |
|      |                                          |          | the wires of nets that the router names.     |                                |
+------+------------------------------------------+----------+----------------------------------------------+--------------------------------+
| 24   | The coverage holes in the selector,      | Minor    | The plan names both. The output hold of      | ``test=manyseq`` with          |
|      | SEL_BLOCK with the previous block held   |          | ``test=manyseq`` reaches the second, and the | ``+hold_output``, verification |
|      | and SEL_COMMIT with the sequence slot    |          | plan shows from the RTL why the first cannot | plan section 3.6               |
|      | busy, are not named in the verification  |          | be reached.                                  |                                |
|      | plan.                                    |          |                                              |                                |
+------+------------------------------------------+----------+----------------------------------------------+--------------------------------+

5 Release 2.0 review
====================

The plan of release 2.0, a new implementation from RTL for lower power,
was reviewed from the requirements, the released block and the plan. The
plan gated each SRAM clock, held the SRAM inputs between accesses, gated
more register groups, and bounded the power in the workload of the locked
testbench. Read data held after a gated read, the insert's write after its
read, the table clear, enables from registered requests, mutants on the
enables, simulation of the netlists and the other budgets were found sound.
The three faults below were shown and the plan was changed as each fix says.

+------+------------------------------------------+----------+----------------------------------------------+--------------------------------+
| No.  | Failing case                             | Severity | Fix, or reason for none                      | Covered by                     |
+======+==========================================+==========+==============================================+================================+
| 25   | The power goal was set on a wrong split  | Serious  | The Liberty view already charges the access  | the analysis record, and       |
|      | of the SRAMs' 140 mW. The limits added a |          | energy, so the fixed part counted it twice.  | sign-off's power figure of     |
|      | fixed 4.0 mW to each ``fakeram_256x128`` |          | The limits take each SRAM's Liberty power    | release 2.0, R18, R29          |
|      | and 2.5 mW to each ``fakeram_256x64``,   |          | alone, about 135 mW for release 1.1, and the |                                |
|      | 69.0 mW in all, to the macros' Liberty   |          | goal is 95 mW. The analysis states release   |                                |
|      | power. With every macro clock stopped,   |          | 1.1's power under that accounting before any |                                |
|      | release 1.1's 204.1 mW (R15e) would fall |          | change.                                      |                                |
|      | only by the 67.8 mW of the clock pins,   |          |                                              |                                |
|      | to 136 mW, over the plan's goal of 130   |          |                                              |                                |
|      | mW.                                      |          |                                              |                                |
+------+------------------------------------------+----------+----------------------------------------------+--------------------------------+
| 26   | A gate on the macro's clock pin breaks   | Serious  | The gate drives a leaf buffer of the macro's | the project's clock tree and   |
|      | the clock tree stage and the slew limit. |          | own, which drives the pin. It hangs on the   | clock slew checks (insertion,  |
|      | The stage finds each macro's tree root   |          | register tree at the net whose arrival,      | skew over every sink, slew at  |
|      | by walking back through buffers and      |          | with the gate and buffer delay, comes        | every clock pin), sign-off's   |
|      | inverters, so the gate's output becomes  |          | nearest the median register arrival (a       | slew check, R29                |
|      | a root with no register leaf and the     |          | fixed level above the leaves gave 68.8 and   |                                |
|      | stage stops. An ICGx1 on the 25 fF pin   |          | 100.5 ps of skew, R19 and R21b). The stage   |                                |
|      | gives about 357 ps of slew at the slow   |          | takes the gate's clock input off before the  |                                |
|      | corner against 320 ps, and the macro     |          | tree is built and prints the delays.         |                                |
|      | clock would land about 170 ps late.      |          |                                              |                                |
+------+------------------------------------------+----------+----------------------------------------------+--------------------------------+
| 27   | Holding the macros' inputs costs more    | Moderate | The macros' inputs are not held              | the analysis record, which     |
|      | than it saves. The address and data pins |          | (specification, section 13).                 | gives the pins' part,          |
|      | draw about 1 mW in all, while holding    |          |                                              | R18                            |
|      | the block buffer's write data takes      |          |                                              |                                |
|      | 1,024 flops and a hold multiplexer on    |          |                                              |                                |
|      | the table's late address path, about     |          |                                              |                                |
|      | 0.6% of utilization against the ceiling  |          |                                              |                                |
|      | of 63%.                                  |          |                                              |                                |
+------+------------------------------------------+----------+----------------------------------------------+--------------------------------+

In the whole run R29 the fix of case 26 holds at the macros: the stage
hangs all 18 gates, each SRAM clock pin has 24.2 to 32.4 ps of slew, and
the pins arrive at 268.1 to 295.7 ps, within the registers' spread of
267.6 to 314.2 ps; the skew over every sink is 46.5 ps and the insertion
314.2 ps at the slow corner, by the project's check, and sign-off's slew
check passes. One macro pin needed the closing round's trim of its leaf
buffer (specification, section 8.1). The earlier whole run R24 had 77.7 ps
of skew, set by a branch of 29 registers that the tree builder hung behind
two leaf buffers in series (specification, section 8.2).

6 Release 3.0 review
====================

The plan of release 3.0, the 1.5 GHz speed grade in release 2.0's slot
and testbench, was reviewed from the requirements, the released block and
the plan. The register, loop, port and reference port budgets, the
minimum reset lengths in both clocks, the crossing bounds against both
periods, the power of about 74 mW, the block's own drop of about 1.8%,
the SLVT room, the insertion, hold and shift were found sound. The seven
faults below were shown and the plan was changed as each fix says.

+------+------------------------------------------+----------+----------------------------------------------+--------------------------------+
| No.  | Failing case                             | Severity | Fix, or reason for none                      | Covered by                     |
+======+==========================================+==========+==============================================+================================+
| 28   | The chip's share of the drop shrinks.    | Serious  | The integration notes restate the chip's     | sign-off's ir figure and the   |
|      | The chip grid's drop adds to the         |          | share at 1.5 GHz (section 16.1). Release 3.0 | integration notes of release   |
|      | block's. Release 2.0 left the chip 1.32% |          | gates 836 rarely loaded registers of the     | 3.0, R39                       |
|      | of the 3% on VSS, and at 1.5 GHz the     |          | extend engines and the match selector's      |                                |
|      | block's own drop rises to about 1.80%,   |          | queue behind 12 new gates (specification,    |                                |
|      | so a chip grid at 1.30% that passed with |          | section 14.3), to hold the power and the     |                                |
|      | release 2.0 gives 3.10% or more. The     |          | drop near release 2.0's.                     |                                |
|      | block's own sign-off cannot see this.    |          |                                              |                                |
+------+------------------------------------------+----------+----------------------------------------------+--------------------------------+
| 29   | The utilization headroom was overstated. | Serious  | The budget is 503 um2 with hold buffers      | sign-off's placement figure    |
|      | The plan took 20.7k um2 of cells and     |          | included (specification, section 14.2).      | and the project's floorplan    |
|      | 3.5% of headroom, while release 2.0      |          | Synthesis at high effort gives 1.0% less     | check on release 3.0's layout, |
|      | routes at 62.3% with 20,902 um2 of       |          | cell area at 666 ps than at medium, and the  | R39                            |
|      | cells, and 63% leaves 503 um2, 2.4% of   |          | setup repair at global route sizes down      |                                |
|      | the cell area. A repair that adds 3.0%   |          | cells with slack (2,688 in R33). Of the      |                                |
|      | reaches 63.17%.                          |          | register gates planned for power, only the   |                                |
|      |                                          |          | 12 that closed timing were made.             |                                |
+------+------------------------------------------+----------+----------------------------------------------+--------------------------------+
| 30   | The port register skew limit moves with  | Moderate | The specification and the README name 33.3   | sign-off's clocks check, R39   |
|      | the period. Sign-off bounds it by the    |          | ps.                                          |                                |
|      | larger of 5% of the period and 30 ps,    |          |                                              |                                |
|      | 33.3 ps at 666 ps against 35.7 ps. A     |          |                                              |                                |
|      | layout at 34 ps, which met release 2.0's |          |                                              |                                |
|      | bar, fails.                              |          |                                              |                                |
+------+------------------------------------------+----------+----------------------------------------------+--------------------------------+
| 31   | The probe has no spare cycle. The        | Moderate | A probe stage is fixed by moving logic       | the RTL assertion on the bound |
|      | candidate FIFO is written in cycle 8,    |          | between its stages, by placement or by the   | in every bench run, R33        |
|      | exactly at the bound, so registering the |          | macro branch, never by adding a stage        |                                |
|      | crossbar output, the usual cure for a    |          | (specification, sections 5.4 and 14.2).      |                                |
|      | slow stage 6, writes it in cycle 9 and   |          | After the flow's repair at 666 ps no probe   |                                |
|      | fails the RTL assertion.                 |          | stage failed (R33), so none was changed.     |                                |
+------+------------------------------------------+----------+----------------------------------------------+--------------------------------+
| 32   | The SRAM read budget and the branch      | Moderate | The budget row and the range are stated      | the analysis record's SRAM     |
|      | trade range were misstated. A typical-   |          | (specification, section 14.2). The closing   | classes (R31, R33) and sign-   |
|      | only macro is derated 10%, so the read   |          | round keeps each macro pin between 50 ps     | off's slack check, R39         |
|      | starts at 240 ps, not 218 ps. The        |          | before and 10 ps after the latest register,  |                                |
|      | registers alone span 46.6 ps, so under   |          | trimming its leaf buffer either way.         |                                |
|      | the 60 ps cap a macro pin can be at most |          |                                              |                                |
|      | 13.4 ps after the latest register, and a |          |                                              |                                |
|      | later pin raises the hold requirement at |          |                                              |                                |
|      | the macro's inputs one for one.          |          |                                              |                                |
+------+------------------------------------------+----------+----------------------------------------------+--------------------------------+
| 33   | The shift constraints kept 714 ps. They  | Minor    | Both modes bound the crossings and raw       | sign-off's sdc and exceptions  |
|      | bounded the crossings and reset inputs   |          | resets at 666 ps, the other ports take 133   | checks, R39                    |
|      | at 714 ps, and the new crossing limit    |          | ps, and the design description gives 0.666   |                                |
|      | applies in every mode. The budgets of    |          | ns as period and target.                     |                                |
|      | the ports outside the interfaces (a      |          |                                              |                                |
|      | fifth of the period) and the design      |          |                                              |                                |
|      | description's clock target stayed at 1.4 |          |                                              |                                |
|      | GHz values.                              |          |                                              |                                |
+------+------------------------------------------+----------+----------------------------------------------+--------------------------------+
| 34   | The 1.4 GHz bin is no longer simulated.  | Minor    | A project run of the testbench at 0.714 ns,  | that run in CI                 |
|      | Sign-off runs the bench at the first     |          | every case (make bench-slow-bin).            |                                |
|      | clock's period alone, so no run          |          |                                              |                                |
|      | exercises the changed RTL at the clock   |          |                                              |                                |
|      | ratio of the chip's slower bin.          |          |                                              |                                |
+------+------------------------------------------+----------+----------------------------------------------+--------------------------------+
