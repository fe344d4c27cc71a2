.. ----------------------------------------------------------------------
.. r15_eco1.rst : ECO 1 on release 1.0's layout, runs R15 and R16
.. ----------------------------------------------------------------------

==================================================
R15 ECO 1, the compressed block count, release 1.1
==================================================

1 Change
========

ECO 1 gives bits [127:112] of the ``ENCODE`` reply the number of the
frame's blocks that were written as compressed blocks (interface, section
6.1). Release 1.0 gives 0 there. The RTL change is ``eco/rtl.patch``. The
frame writer counts the blocks that it takes with at least one sequence
(``frame_blocks``, 16 bits, cleared when an encode starts), and control
copies the count into the reply field ``word_blocks`` when the encode ends
and clears it for every other command. The model and testbench changes are
``eco/model.patch`` and ``eco/tb.patch``. Nothing in ``rtl/``, ``model/`` or
the release's flow changes, so ``make signoff`` still builds release 1.0,
and the ECO is grafted into its final layout.

2 Patched netlist
=================

The patched copy was synthesized with release 1.0's script and settings in
34 s. It has 112,622 cells with the 18 SRAM macros (112,604 without them,
the figure that sign-off's size check reads, against release 1.0's 113,704)
and 27,231 registers, 32 more than release 1.0's synthesized netlist. The cone lists (``scripts/eco_cones.py``) compare it with
release 1.0's final netlist by register name, before the layout run.

=====================================================  ======
Item                                                   Count
=====================================================  ======
New registers (``frame_blocks``, ``word_blocks``)      32
Changed registers, which read a new one                32
Combinational cells of their cones                     201
Cells to add                                           233
New nets                                               233
Start cells left without loads, to remove              55
=====================================================  ======

The changed registers are the output skid buffer's ``skid_data[127:112]``
and ``head_data[127:112]`` of ``u_out_port``, whose next state now selects
the reply field. The patched netlist was proved equal to the patched RTL in
36.5 s in R15 (``make eco-equiv-synth``). Release 1.0's synthesized netlist against
the patched RTL ended INCONCLUSIVE (exit 2) after 1,200 s, so the proof does
not pass an unpatched netlist.

3 Layout stage
==============

The stage ``flow/tcl/eco1.tcl`` (``make eco-graft``) loads release 1.0's
final database and works in the order below. Every start cell stays locked
from the first legalization to the end, and during the repair every start
cell and net is held but the 54 start nets that the new cones read.

* The 233 cells and nets are created and connected, the new registers as
  scan flops (``SDFHx1_ASAP7_75t_R``). The 32 changed registers release
  their old data nets, and a sweep removes the 55 cells and nets that then
  drive nothing.
* Each new cell starts at the mean place of the pins that it meets (for a
  start net, its driver's). Each new flop takes the clock leaf and the scan
  enable of a near flop on the ungated ``clk_core`` tree and enters that
  flop's chain just ahead of it. Of the eight nearest flops, it takes the
  nearest whose scan input is fed by a net with 100 ps of setup slack or
  more.
* Fill is removed only around the new cells, 5 um either side of a flop and
  1 um of another cell, in its row and the rows next to it, and the new
  cells are legalized.
* Start pins with under 50 ps of setup slack drive their new loads through
  a buffer placed at the driver (6 inserted). The new logic is then repaired
  (``repair_design``, hold, setup, hold).
* The nets of every added cell and every net whose pins changed lose their
  wires, and are routed again incrementally. The detailed route ended with
  no marker at its first attempt.
* The rows are filled again, with the prefix ``ECO1_FILL_``.

The stage took 3 min 13 s on 8 threads in the last trial, whose layout R15
and CI rebuilt byte for byte. Its figures are listed below.

=========================================  ==================
Figure                                     ECO 1
=========================================  ==================
Cells added                                245
Cells of the cone lists                    233
Leaf buffers                               5 (6 inserted)
Repair buffers                             7
Start cells removed                        55
Start cells moved or resized               0
New cells resized by the repair            78
Nets routed again by the stage             350
Nets rerouted, by sign-off                 564
Fill cells removed around new cells        7,866
Router markers                             0
=========================================  ==================

A first trial joined a new flop's scan input to ``stream_bytes[0]``, whose
net had 31 ps of slack, and the path to ``header_word[18]`` then missed by
13.6 ps extracted. The chain rule above came from that trial. An earlier
trial let the repair's own legalization move four start cells, which led to
locking them through the repair.

4 Timing
========

The table gives the flow's extracted figures before and after the stage,
at the slow and fast corners.

======================  ==================  ==================
Scene                   Release 1.0         ECO 1
======================  ==================  ==================
``func`` slow, setup    +10.7 ps            +10.7 ps
``func`` fast, hold     +8.0 ps             +8.0 ps
``shift`` slow, setup   +231.6 ps           +231.6 ps
``shift`` fast, hold    +8.0 ps             +8.0 ps
======================  ==================  ==================

5 Sign-off
==========

R15 is ``make signoff SIGNOFF_ARGS="-j 8 --record"`` from a clean clone of
commit 31b626e with sign-off 1.6d, in 3 h 8 min. It rebuilt release 1.0
first. Its synthesized netlist, its placed, routed and final DEF files and
its final netlist are byte for byte those of R13, and its sign-off of
release 1.0 ended as R13's did (SIGNOFF OPEN, 28 passed, M4.S.2 open with
576 markers), with 92 of its 94 figures equal to R13's. It then built the ECO
and ran ``signoff/qzpe_eco1.toml`` on it. The lines of the ECO's report
below are the ones that say most::

    PASS  equiv        6 of 6 items passed, 428 s
            registers pass 27231 of 27231 registers' next states proved equal to the synthesised netlist
    PASS  rtl          7 of 7 items passed, 1392 s
            note not a full proof: 16 of 84285 compare points rest on 20000 random cycles
    PASS  frozen       7 of 7 items passed, 573 s
            note clock_tree: frozen.except allows 32 changes
            note placement: frozen.except allows 55 changes
    PASS  goals        8 of 8 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  slack        36 of 36 items passed, 1951 s
    PASS  clocks       16 of 16 items passed, 3676 s
    PASS  ir           2 of 2 items passed, 3773 s
    OPEN  drc          3 of 4 items passed, 2052 s
            fail rule/M4.S.2: 576 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN qzpe_eco1 (not signed off): 29 passed; open: drc; not applicable: antenna, levels, faults, record

The ECO's own goals were set before the whole run, as listed below.

==================  =====  ======================================================  =========
Figure              Bound  How it was set                                          R15
==================  =====  ======================================================  =========
``cells_added``     280    the cone lists' 233 cells, with a fifth more for        245
                           buffers, before the layout run
``cells_removed``   66     the cone lists' 55 start cells left without loads,      55
                           with a fifth more, before the layout run
``cells_moved``     0      the first trial moved none, and the stage locks every   0
                           start cell, so no margin
``nets_rerouted``   680    the first trial's 564, with a fifth more                564
==================  =====  ======================================================  =========

The ECO's sign-off figures against release 1.0's, both from R15, are listed
below.

=========================  ===============  ===============
Figure                     Release 1.0      ECO 1
=========================  ===============  ===============
Setup slack, slow          +17.8 ps         +17.8 ps
Hold slack                 +7.9 ps          +7.9 ps
Port skew, ``clk_core``    16.2 ps          16.1 ps
Mean clock arrival, slow   296.8 ps         296.9 ps
Clock slew, worst          36.6 ps          36.6 ps
Power                      203.97 mW        204.05 mW
Static drop, VDD           2.27%            2.27%
Wire length                1,439,042 um     1,443,837 um
Placed cells               130,022          130,212
Registers                  27,199           27,231
DRC M4.S.2 markers         576              576
=========================  ===============  ===============

Every other figure of the two reports is equal or changes by the cells
and wires of the patch. Release 1.0's 28 passing checks and the ECO's 29
(its frozen check added) took 84 and 73 minutes.

The project's own checks passed on the ECO's layout (``make eco-own-checks``).
The clock tree check gave 331.4 ps of insertion and 39.8 ps of skew over
25,070 ``clk_core`` sinks at the slow corner, as on release 1.0 over 25,038.
The scan shift simulation passed through all 18 chains, which hold 27,231
flops. Chains 8, 9 and 10 grew from 1,563, 1,564 and 1,564 flops to 1,574,
1,575 and 1,574. The outline, padding, trunk layer, reserved track, SLVT and
M4 end spacing checks passed, with 62.4% utilization and 14.3% SLVT cells of
130,212.

The ECO's layout proof passed in 122.2 s in R15 (``make eco-equiv``), and release 1.0's
final netlist against the patched netlist ended INCONCLUSIVE (exit 2) after
170 s, so the proof does not pass the unpatched layout.

6 Checks of the field
=====================

The patched bench compares bits [127:112] of every reply with the model's
before it compares the whole beat. Its twelve runs compared 70 ``ENCODE``
replies, whose counts run from 0 to 9. ``make eco-bench-fault`` builds a
copy whose RTL counts raw blocks instead (``tests/faults/eco1_raw_blocks.patch``)
and runs the bench on it. Every run failed on the field, for example::

    BENCH FAIL segment 0 output beat 87: reply 82 tag 02 compressed block count 0 in bits [127:112], expected 1

7 Release run of release 1.1
============================

R16 is the release run of the ECO configuration, ``signoff run
signoff/qzpe_eco1.toml -D build=build/eco1 -D start=build/qzpe -j 8
--release``, with sign-off 1.6d in R15's clone brought to commit b83222b.
The commits after 31b626e add R15's record, its figures and the M4.S.2
marker count and change no input of the flow, so the run judged R15's build
of the ECO. A release accepts no pending item, and M4.S.2 then fails. It took
78 min 55 s and ended::

    PASS  frozen       7 of 7 items passed, 554 s
    PASS  mutants      2 of 2 items passed, 2016 s
    FAIL  drc          3 of 4 items passed, 2095 s
            fail rule/M4.S.2: 576 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
    PASS  slack        36 of 36 items passed, 2143 s
    PASS  clocks       16 of 16 items passed, 4003 s
    PASS  routing      6 of 6 items passed, 4708 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL qzpe_eco1 (not signed off): 30 passed; failed: drc; not applicable: antenna, levels, faults

Every other check passed, and the record check found R15's figures of the
ECO again: 98 of the report's 99 figures equal R15's, and the one that
differs is the run time of the RTL simulation (12.43 s against 12.52 s).
The M4.S.2 row was tried again in this run, and in a run of the drc check
alone on release 1.0's layout at the same commit (R16d, ``signoff run
signoff/qzpe.toml -D build=build/qzpe -j 4 --only drc``, 24 min 47 s): both
found 576 markers, as before. Release 1.1 goes out from R15's ECO layout,
not signed off, with M4.S.2 as its one open item.

The row was tried once more on the ECO's layout itself, at commit 6f26901
with sign-off 1.6d (R17d, ``signoff run signoff/qzpe_eco1.toml -D
build=build/eco1 -D start=build/qzpe -j 4 --only drc``, 30 min 20 s, on the
layout whose final DEF equals R15's byte for byte). It found the same 576
M4.S.2 markers, with the deck again run on 154 of the die's 770 windows as
in R16 and R16d, and ended
SIGNOFF PARTIAL with drc open on the row.

8 Not done and unchecked
========================

* The stage's retry after a stopped detailed route did not run, since the
  route did not stop.
* No bench case sets bits [127:116] of the field, so a count register of 4
  to 15 bits would pass the bench. The proofs tie those bits of the netlists
  to the patched RTL, not the RTL to the model.
* Gate-level timing of the ECO was only the sign-off's, and no shift-mode
  simulation with delays was made.
