.. ----------------------------------------------------------------------
.. r31_release_3_0.rst : release 3.0, 1.5 GHz speed grade, runs R31 on
.. ----------------------------------------------------------------------

==============================================
R31 on Release 3.0, the 1.5 GHz speed grade
==============================================

1 Change
========

Release 3.0 times ``clk_core`` at 666 ps in ``func`` and bounds every
crossing and raw reset input at 666 ps in both modes (commit 138e586). The
ports outside the three interfaces take a fifth of the period, 133 ps.
Every other target keeps its absolute value, and the port register skew
limit becomes the larger of 5% of the period and 30 ps, 33.3 ps. The
outline, pins, pin order, macro places and supply straps are release
2.0's, and the testbench is locked as release 2.0 has it.

The slow-corner setup paths were classed by ``make path-classes``
(``flow/tcl/path_classes.tcl`` and ``scripts/path_classes.py``), which
takes one worst path to each endpoint within 100 ps of failing, in
``func`` at the slow corner on the stage's own extraction, and sorts it
by the units of its start and end, with the SRAM read, the paths into
SRAM pins, the ports, the crossings, the paths inside one extend engine
and the clock gate enables as classes of their own. Cell and wire delay
are the sums of the worst path's arcs, depth its count of cells, and skew
its capture clock latency less its launch latency, with the
reconvergence credit.

2 Release 2.0's layout at 666 ps (R31)
======================================

R31 timed R29's routed layout (commit 51229d6, the closing round's
stage) at 666 ps with nothing changed. It fails 1,016 endpoints with
-36.9 ps of worst slack and -11,891 ps in total. The endpoints are listed
below by setup slack.

==================  =========
Setup slack         Endpoints
==================  =========
below -40 ps        0
-40 to -20 ps       204
-20 to -10 ps       286
-10 to 0 ps         526
0 to 10 ps          726
10 to 20 ps         747
20 to 50 ps         2,712
50 to 100 ps        6,265
==================  =========

The classes with failing endpoints are listed below, with the make-up of
each class's worst path. The crossings and the raw resets have more than
100 ps in hand at the new bound.

==========================================  =======  ========  ==========  ========  ========  =====  ========
Class                                       Failing  WNS (ps)  TNS (ps)    Cell      Wire      Depth  Skew
==========================================  =======  ========  ==========  ========  ========  =====  ========
FSE table build, within                     26       -36.9     -545.9      564.0     2.1       16     -6.2
Scanner, within (lane hash stages)          364      -36.9     -3,198.3    493.5     74.5      11     -42.3
Sequence encoder, within                    47       -36.2     -823.5      566.8     4.2       21     -16.7
Extend engine, within (forward loop)        331      -36.0     -4,195.2    540.0     4.7       20     -34.6
Extend engine to match selector             8        -35.5     -223.1      525.3     2.2       15     -38.7
Block buffer, within                        6        -35.2     -118.0      424.6     70.9      6      -29.8
Sequence encoder to frame writer            3        -34.7     -87.8       557.5     2.3       18     -13.2
Sequence encoder to FSE table build         8        -34.0     -196.8      560.2     10.0      15     -13.5
Match selector, within                      92       -32.8     -1,294.7    553.2     3.3       17     -18.5
Frame writer, within                        16       -32.7     -222.6      551.3     2.7       21     -20.9
Control to reference fetch                  6        -27.1     -58.8       548.9     7.7       18     -24.6
Crossbar to SRAM pins (probe stage 6)       13       -24.8     -162.5      515.3     18.9      11     -32.2
Input ports (``m_axis_tready`` to gates)    18       -21.4     -286.5      162.1     46.1      10     -72.4
Match selector to extend engines            28       -21.2     -206.1      521.1     12.2      18     -32.0
Reference fetch to extend engines           3        -16.2     -36.0       521.9     7.3       17     -19.5
Output port to frame writer                 36       -13.3     -197.3      525.9     11.8      17     -41.2
Between extend engines                      2        -10.3     -16.0       522.2     14.3      17     -28.4
FSE table build to frame writer             3        -9.0      -11.3       514.5     7.7       17     -14.1
Input port, within                          3        -4.9      -8.5        492.4     17.4      17     -48.7
Frame writer to FSE table build             1        -0.8      -0.8        439.3     35.1      11     -22.4
Clock gate enables                          2        -0.8      -1.1        419.0     30.7      16     -44.4
SRAM read to the tag register (stage 7)     0        +0.9      0.0         310.6     15.4      7      -24.1
Output ports                                0        +10.2     0.0         175.2     15.4      4      none
==========================================  =======  ========  ==========  ========  ========  =====  ========

The failing paths are logic, not wire: every class but the block buffer's
and the lane hash's has under 15 ps of wire on its worst path, and the
failing classes end within 5 ps of each other. Release 2.0's repair had
brought every path to its own period and stopped there, so the whole
logic misses by the 48 ps between the periods, less what each class had
in hand. Of the scanner's 364 failing endpoints, 212 end in a lane's
``gear_q`` and 59 in its ``first_row_q`` (probe stages 2 and 3). Of the
extend engines' 331, the forward loop's own registers (``front_pos`` and
the compare operands) are 43, and the rest are the engines' address and
limit arithmetic (``word_next``, ``word_limit``, ``delta``, ``limit_ref``).

3 Release 2.0's RTL at 666 ps (R32)
===================================

R32 built release 2.0's RTL with the new constraints from synthesis
through the closing round, at release 2.0's settings (synthesis at medium
effort). Synthesis estimated that the clock was missed by 70 ps (24 ps at
714 ps). The endpoint counts by stage are listed below.

===================================  ===========  ===========  ========  =======  =======  ========
Stage of R32                         Setup WNS    Setup TNS    Below 0   0 to 10  Hold     SLVT
===================================  ===========  ===========  ========  =======  =======  ========
Placement, before any repair         -448.3 ps    -1,036 ns    9,760     561      27.4 ps  12.4%
Clock tree, repaired                 -96.1 ps     -9,985 ps    614       493      4.8 ps   17.1%
Routed, repaired at global route     -0.1 ps      -0.1 ps      1         44       4.4 ps   18.0%
Closing round                        +10.0 ps     0.0 ps       0         1        6.0 ps   18.0%
===================================  ===========  ===========  ========  =======  =======  ========

The flow's repair closes every class at 666 ps without a change to the
RTL, the floorplan or the placement settings: the classes of R31 that
failed by logic depth are mended by sizing and threshold voltage, within
the SLVT limit (18.0% against 35%), and the routed standard cell area is
44,708 um2 with the macros, 32 um2 under release 2.0's. After the clock
tree stage the worst class was an extend engine's limit arithmetic
(-96.1 ps, ``cand_limit`` to ``limit_ref``) and the input ports
(-92.3 ps), both closed at global route. The crossbar stage had +12.5 ps
and the SRAM read stage +35.8 ps at the end, so no macro branch had to
trade time between them.

From R31 and R32 the fixes of the plan were predicted as follows.

* Logic depth: no RTL change is needed for timing. The loops keep their
  single cycle and no probe stage changes.
* Wire: no class is set by wire, so the floorplan and the placement
  settings stay.
* SRAM stages: both have margin after repair, so the branches stay at the
  register median, and the closing round's window only keeps the skew.
* Threshold voltage and sizing: the repair's 18.0% SLVT leaves room.
* Synthesis at high effort, which its own note rates at about 3% of the
  period on a clock missed by over 10%, should give the repair some 10 to
  20 ps more to work with, and fewer cells.

4 Trial layouts
===============

Each trial built the layout at ``LAYOUT_THREADS`` 5 or 6 from synthesis,
or from the stage of an earlier trial where the inputs of the earlier
stages were the same. Setup and hold are the flow's after the closing
round, worst over both modes at the slow and fast corners; area is the
routed stage's, cells and macros; skew is the project's clock tree check
over every ``clk_core`` sink at the slow corner, nominal.

===  =======  =======================================  ============  ===========  ==========  ========  =====================================
Run  Commit   Change                                   Setup         Hold         Area        Skew      Finding
===  =======  =======================================  ============  ===========  ==========  ========  =====================================
R32  138e586  release 2.0's RTL and flow at 666 ps     +10.0 ps      +6.0 ps      44,708 um2  not read  closes; the repair alone mends the
                                                                                                        classes of R31
R33  31473e9  synthesis at high effort                 +11.5 ps      +7.4 ps      44,424 um2  63.5 ps   109,305 cells against 113,143; the
                                                                                                        registers behind two block buffer
                                                                                                        gates arrive late
R34  none     SRAM leaf buffers in LVT, the SRAM trim  +10.1 ps      +6.5 ps      44,398 um2  64.5 ps   seven macros still early, none late;
              both ways, on R33's netlist                                                               the register skew stays
R35  none     40 register gates (extend engines and    -56.2 ps (a)  -2.7 ps (a)  44,450 um2  not read  worse in every class, not only in the
              queue), synthesis at high effort                                                          gated units; not taken on
R36  none     the same 40 gates at medium effort       -48.3 ps (a)  +3.5 ps (a)  44,654 um2  not read  the same; 475 more gate cells after
                                                                                                        the tree stage's splits
R37  none     the register trim, on R33's layout       +11.2 ps      +7.4 ps      44,426 um2  54.7 ps   51 branch cells trimmed, registers
                                                                                                        from 63.5 to 54.7 ps
R38  3796280  12 register gates (candidate, match and  +9.9 ps       +7.3 ps      44,521 um2  52.2 ps   closes; candidate for release 3.0
              queue registers), with 39b4b21's trims
===  =======  =======================================  ============  ===========  ==========  ========  =====================================


Figures marked (a) are of the routed stage, before the repair rounds; R35
and R36 were stopped there. R34, R35, R36 and R37 were made on the
working tree, and their changes joined the flow in 39b4b21 (R34 and R37)
or were not taken (R35 and R36).

R33 was also taken through sign-off's slack, electrical, clocks, power and
drop checks (``signoff run signoff/qzpe.toml -D build=build/g17 -j 4
--only ...``): setup +16.5 ps and hold +7.3 ps passed, electrical 13 of 13,
clocks 16 of 16 with 25.2 ps of port register skew at the slow corner
against 33.3 ps, power 72.37 mW, and drop 2.14% on VDD and 1.60% on VSS.
Sign-off's clocks check does not bound the skew over all sinks, so the
project's check found R33's 63.5 ps, which the register trim of R37
mended.

5 Fixes and their results
=========================

5.1 Synthesis effort
--------------------

R32 showed that the flow's repair closes every class of R31, so the fixes
went to the netlist that the repair starts from. Synthesis at high effort
(commit 31473e9) took 72 s against 23 s. Its estimate missed the clock by
60 ps against 70 ps, with 109,305 cells against 113,143 and 40,079 um2
against 40,285 um2. After the tree stage R33 had +2.2 ps of setup where
R32 had -96.1 ps, and it ended the closing round at +11.5 ps against
+10.0 ps, with 15.7% SLVT and 284 um2 less routed area. The setup repair
at global route sized 2,688 cells down and changed the flavor of 12,973,
which is the downsizing of cells with slack that the area budget asks
for. A call of the repair's power recovery at global route (a working
tree trial on R33's placement) changed no cell, since its margin of
20 ps lay above the worst slack, and it was not kept.

5.2 Clock branches
------------------

The macro branches needed no trade of time between the crossbar stage and
the read stage: at the end of R33 the paths into the SRAM pins had
+22.7 ps (block buffer) and +24.9 ps (match table), and the read paths
+69.3 ps and +43.9 ps. The branches therefore stay aimed at the register
median, and the closing round holds each macro pin between 50 ps before
and 10 ps after the latest register. To let it move a pin either way, the
tree stage now builds the leaf buffers in LVT (R34), and the round
chooses SLVT for a late pin and RVT for an early one.

R33 and R34 failed the project's skew limit on the registers alone
(63.5 ps and 64.5 ps). The latest registers were the block buffer's port
data behind two split gates (331.4 ps, one gate an LVT ``ICGx2``), and
the earliest those of the FSE table entries behind SLVT gates (267.8 ps).
The closing round now also gives each cell that drives register clock
pins a faster flavor where its registers come late and a slower one where
they come early, to a spread of 57 ps with the derates, about 54 ps
without (``flow/tcl/clock_trim.tcl``). On R33's layout (R37) it trimmed
51 cells and the skew fell to 54.7 ps; the setup and hold repairs that
follow it kept +11.2 ps and +7.4 ps.

5.3 Register gates
------------------

Release 2.0's power analysis found 10.5 mW in rarely loaded registers
without gates (record ``r18_power``, table d3), 6.0 mW of it in the match
selector and its extend engines. A first set of 40 gates over 1,800 flops
of those units, with an estimated saving of about 3.1 mW, passed the bench
and the mutants, but its layouts missed 666 ps by 56.2 ps at high effort
(R35) and 48.3 ps at medium effort (R36) after global route, in every
class. The tree stage split the 40 gates into 475 more gate cells, and the
insertion after the tree rose from 311.2 to 333.6 ps. The set was cut to
the families whose load condition is a single state or a queue push: the
candidate and match registers of each engine and the queue entries of the
selector, 836 flops behind 12 gates, about 1.5 mW by table d2. With it R38
closes like R33. The other families stay ungated.

6 Whole run R39
===============

R39 is ``make signoff SIGNOFF_ARGS="-j 8 --record"`` from a clean clone of
commit 9c7a02d, with an empty home folder. It took 98 min 53 s and at most
17.3 GB of memory, and rebuilt R38's layout byte for byte, from placement
to the final DEF. Sign-off ended SIGNOFF OPEN with 29 checks passing, the
DRC rule M4.S.2 open under its ``tool:`` row, and ``frozen``, ``antenna``,
``levels`` and ``record`` not applicable. The project's own checks and the
comparison of the abstract with release 1.1's passed. Lines of its report:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  bench        16 of 16 items passed, 68 s
   PASS  coverage     3 of 3 items passed, 231 s
   PASS  rtl          7 of 7 items passed, 1508 s
   PASS  gatesim      24 of 24 items passed, 1579 s
   PASS  mutants      2 of 2 items passed, 2044 s
   PASS  power        4 of 4 items passed, 2068 s
   PASS  electrical   13 of 13 items passed, 2083 s
   PASS  slack        36 of 36 items passed, 2092 s
   OPEN  drc          3 of 4 items passed, 2102 s
   PASS  clocks       16 of 16 items passed, 3806 s
   PASS  ir           2 of 2 items passed, 3885 s
   PASS  routing      6 of 6 items passed, 4512 s
   figures: bench_unmatched_block_cycles=2048 bench_match_block_cycles=1027
     synth_cells=1.09e+05 die_area_um2=74277 core_area_um2=71875
     cell_area_um2=20381 power_mw=71.275 period_ns=0.666
     setup_slack_ns=0.014673 hold_slack_ns=0.007292
   SIGNOFF OPEN qzpe (not signed off): 29 passed; open: drc;
     not applicable: frozen, antenna, levels, record

The worst setup path of R39 at the slow corner in ``func`` runs from the
input port ``m_axis_tready``, 320 ps after the mean clock arrival at the
port registers, through five cells to the enable of a copy of the output
port's head gate, and meets that gate's clocking check. Lines of
sign-off's setup report:

.. code-block:: text

   Startpoint: m_axis_tready (input port clocked by clk_core)
   Endpoint: u_out_port.u_head_gate.u_icg_split_5
             (rising clock gating-check end-point clocked by clk_core)
                              0.3200    0.6195 ^ input external delay
                                        0.7670   data arrival time
   ... clkbuf_leaf_1_clk_core/Y (BUFx12_ASAP7_75t_SL)
                    0.0180    0.0009    0.8418 ^ u_out_port.u_head_gate.u_icg_split_5/CLK (ICGx3_ASAP7_75t_SL)
                             -0.0200    0.8218   clock uncertainty
                             -0.0401    0.7817   library setup time
                                        0.0147   slack (MET)

The power check's lines:

.. code-block:: text

   power total      71.28 mW on the run test=workload,seed=1, mode func, corner TT
   power annotated  100 % (at least 95), of 551961 pins
   ir drop/VDD      1.9103 % (at most 3), 13.4 mV at clkbuf_leaf_162_clk_core (250.776, 85.59)
   ir drop/VSS      2.131 % (at most 3), 14.9 mV at clkbuf_leaf_121_clk_core (194.832, 117.18)

The main figures are listed below against release 2.0's whole run R29.

===================================  ======================  ======================
Figure                               Release 2.0 (R29)       Release 3.0 (R39)
===================================  ======================  ======================
Period of ``clk_core``               714 ps                  666 ps
Setup slack, slow, ``func``          +16.5 ps                +14.7 ps
Hold slack, fast                     +6.8 ps                 +7.3 ps
Port register skew, slow             24.1 ps (limit 35.7)    29.1 ps (limit 33.3)
Insertion, skew (own check)          314.2 ps, 46.5 ps       323.2 ps, 52.2 ps
Power                                69.17 mW                71.28 mW
Drop, VDD and VSS                    1.64%, 1.68%            1.91%, 2.13%
Synthesized cells                    113,572                 109,002
Placed standard cells                129,192                 125,979
Utilization                          62.3%                   62.0%
SLVT share                           14.4%                   16.4%
Coverage, lines and branches         99.1%, 98.5%            99.2%, 98.4%
Mutants                              28 of 30, 14 of 20      28 of 30, 14 of 20
M4.S.2 markers                       536                     560
===================================  ======================  ======================

The routed cell area fell from release 2.0's 44,778 um2 with the macros
to 44,529 um2, so the budget of 503 um2 to the ceiling of 63% was not
drawn on. The M4.S.2 markers lie, as before, between SRAM abstract pins and
their own strap ends. CI ran beside R39 on a clean clone of the same commit
with an empty home folder and passed 16 of 16 steps in 26 min 48 s, and
its layout after the closing round equals R39's.

7 Release run R40
=================

R40 is ``signoff run signoff/qzpe.toml --release -j 8`` with its own output
folder, in R39's clone at commit fa5603e, which adds R39's record and
changes no input of the flow, on R39's build. It took 73 min 37 s and
ended SIGNOFF FAIL with 30 checks passing and one failing, the DRC rule
M4.S.2 with the same 560 markers, since a release accepts no pending
item. Its record check passed 17 of 17 items, and 93 of its 94 figures
equal R39's; the other is the simulator's run time of the bench (13.3 s
against 11.6 s).

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2021 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL qzpe (not signed off): 30 passed; failed: drc;
     not applicable: frozen, antenna, levels

8 Not done
==========

* The other rarely loaded families of the extend engines stay ungated
  (section 5.3). Their gates did not fit the timing, and the cause was
  not traced further than the split gate cells and the later insertion.
* No RTL stage was changed for timing, so the loops and the probe keep
  their structure; none of the proposed moves of logic between probe
  stages was needed or tried.
* The power recovery step of the repair was tried once with a 20 ps
  margin and changed nothing; a smaller margin was not tried.
* The trims move a branch in steps of a threshold flavor only, 6 to 17 ps,
  and the skew over every sink has 7.8 ps in hand.
