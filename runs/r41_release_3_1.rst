.. ----------------------------------------------------------------------
.. r41_release_3_1.rst : release 3.1, ENCODE start and error count, R41 on
.. ----------------------------------------------------------------------

==============================================================
R41 on Release 3.1, ENCODE start and error count defects
==============================================================

1 Change
========

Release 3.1 mends two defects of release 3.0's RTL (commit f9c1a84) and
restores three sign-off measurements, on one new layout from RTL.

* An ``ENCODE`` whose command packet had extra beats, or whose length was
  0, ran on the previous command's write position and end flag, because
  the input port cleared them only on its way into the data state. Its
  scanner read the previous file's bytes, and a candidate still in flight
  from the previous command could be queued in the new one. The input port
  now clears its count, end flag and slot flags as the command beat is
  taken, and the match selector drops its arrival registers and its
  candidate queue at the encode start.
* A held match whose backward compare stopped on an errored byte counted
  that error at acceptance and its forward error again when its engine
  finished, so the errors field depended on read latency. A new register
  (``held_counted``) lets the forward stop count only where the backward
  stop did not.
* The static drop is taken with the required SRAM power added again
  (4.0 mW for each ``fakeram_256x128`` and 2.5 mW for each
  ``fakeram_256x64``), and the power goal moves by the same 69.0 mW to
  164 mW (commit cd530a5).
* CI reads the marker count of the routing stage and of every repair round,
  and proves the netlist after the last round equal to the RTL through the
  placed one; the clock trunk check measures both clock ports (commit
  e669ef5).

The testbench gained command packets with held beats, empty encodes with
bounded reads and cases with several errored ranges (commit 1fffc64). On
release 3.0's RTL it passes 14 of its 16 runs: the ``packets`` case fails
at its first segment's output beat 3, and ``error_ends`` replies 3 errors
where 2 are due. On the new RTL it passes all 16, at lanes 4, 6, 8 and 10,
and sign-off's bench holds its block cycles at 2,048 and 1,027.
Synthesis gives 109,734 cells (release 3.0: 109,002), and its estimate
misses the clock by 32 ps (29 ps).

2 Release 3.0's flow on the new RTL (R41)
=========================================

R41 built the new RTL with release 3.0's flow and settings. It missed
666 ps by 26.3 ps after the closing round. The figures by stage are listed
below, slack at the slow corner in ``func``.

=================================  ===========  ===========  =========
Stage of R41                       Setup WNS    Setup TNS    Hold, fast
=================================  ===========  ===========  =========
Clock tree, repaired               -134.6 ps    -9,886 ps    n/a
Global route                       -199.3 ps    -18,513 ps   -13.2 ps
Global route, repaired             -56.9 ps     -8,567 ps    +6.6 ps
Detailed route, extracted          -45.4 ps     -4,010 ps    +6.5 ps
First repair round                 -27.7 ps     -2,866 ps    +6.5 ps
Closing round                      -25.5 ps     -2,826 ps    +6.5 ps
Final, extracted again             -26.3 ps     -2,840 ps    n/a
=================================  ===========  ===========  =========

After the first repair round the rounds gained under 3 ps. At the closing
round 312 endpoints failed in 15 classes, listed below from ``make
path-classes``.

==========================================  =======  ========  ========  =====  ========
Class                                       Failing  WNS (ps)  Cell      Depth  Skew
==========================================  =======  ========  ========  =====  ========
Input port (``m_axis_tready`` to gates)     23       -29.9     127.0     7      -141.6
Scanner, within                             88       -20.5     532.7     11     -36.1
FSE table build, within                     30       -20.4     580.0     19     -8.0
Match selector, within                      39       -20.0     574.5     17     -0.6
Frame writer, within                        3        -19.6     512.7     15     -47.8
Extend engine, within                       51       -19.2     513.1     14     -51.7
Block buffer to extend engines              5        -19.1     538.9     19     -8.2
Control to reference fetch                  2        -18.7     538.7     17     -26.3
Sequence encoder, within                    27       -18.5     567.1     20     -0.7
Other six classes                           44       -18.3     n/a       n/a    n/a
==========================================  =======  ========  ========  =====  ========

Release 3.0's netlist had reached +3.2 ps after the repair at global
route, where this one stopped at -56.9 ps, and the classes missed by logic
again, within 12 ps of each other, as in R31. The netlist has 732 more
cells, and the repair started from a placement and tree that differ
everywhere, so the loss is spread over every class. One of the new clears
lies on a failing path: after routing the match selector's worst path ended
at ``queue_count`` (-39.9 ps), which the encode start now clears, and after
the closing round at ``entry_release`` (-20.0 ps).

The worst class is structural. ``m_axis_tready`` arrives 320 ps after
the mean clock of the port registers and reaches the enables of the
output port's head gate copies through about seven cells. The tree builder
hangs a copy whose flops spread wide one buffer level early, with a
buffer between the gate and its flops, so that the copy's clock comes at
about 170 to 190 ps, where the other copies and the port registers have
about 270 to 300 ps. In R39 that path had +14.7 ps at sign-off.

3 Trials (R42 to R46)
=====================

The trials below changed one setting each from R41 or R43, and ran from
RTL at 5 threads. Figures are the flow's, slow corner, ``func``.

=====  ==========================================  ============  ============  ===========
Run    Change                                      Route         Closing       Final
=====  ==========================================  ============  ============  ===========
R42    timing-driven global placement              -31.6 ps      not run       not run
R43    setup repair at high effort                 -9.3 ps       -2.8 ps       -4.4 ps
R44    both of the above                           -34.5 ps      -19.7 ps      -19.4 ps
R45    high effort, gate copies of 8 flops or      -57.3 ps      -3.0 ps       -3.7 ps
       more (16 before)
R46    high effort, gate groups wider than 75 um   -58.8 ps      not run       not run
       halved whatever their count
=====  ==========================================  ============  ============  ===========

Timing-driven placement took the placement's own slack from -529.5 to
-195.2 ps, but the tree stage and the repairs then lost more than the
repair at high effort gained (R42, R44). The later stages of R42 were
spoiled by a rebuild of its folder and are not used. High effort (R43)
took the failing endpoints after routing from 331 to 26, in two classes,
and after the closing round four endpoints failed, all enables of copies
of the output port's head gate, by up to 4.2 ps.

R45 and R46 aimed at the same gate copies. Smaller copies (R45) removed
the early copy, and the first repair round reached +1.3 ps, but the tree
builder's own copy of another head gate copy came early in turn, and the
closing round ended at -3.0 ps on it. Halving every group wider than 75 um
(R46) changed the tree of those gates and the placement of their
copies, and its repairs ended 31.6 ps short in the first round; it was
stopped there. Neither was taken.

4 Gate below its buffer (R47 to R49)
====================================

On R43's layout the copy ``u_out_port.u_head_gate.u_icg_split_5`` drives
one buffer, which drives three leaf buffers and 19 flops over 106 by
104 um. A routed round can move such a gate below its buffer
(``flow/tcl/gate_swap.tcl``): the buffer takes the gate's clock net, the
gate takes the buffer's place and its loads, in ICGx5, and the round's
repairs and routing follow. It applies only to a gate whose enable misses
the routed repair's setup margin (10 ps) and whose output reaches one
buffer alone. R47 ran R43's closing round again with the move after its
trim and before its repairs, the gate in its own flavor. The lines of the
round:

.. code-block:: text

   gate_swap: u_out_port.u_head_gate.u_icg_split_5 (ICGx2_ASAP7_75t_L to ICGx5_ASAP7_75t_L) below clkbuf_0__029531__split_5, enable slack -2.8 ps
   gate_swap: 1 clock gates moved below their buffer
   scene: 5_eco_4 func_slow    setup WNS     1.6 ps  TNS       0.0 ps  hold WNS    20.6 ps  TNS       0.0 ps
   scene: 5_eco_4 func_fast    setup WNS   128.3 ps  TNS       0.0 ps  hold WNS     6.8 ps  TNS       0.0 ps

The timer estimated the moved gate's nets during the round's repairs and
reported -135.6 ps at another copy's enable before the nets were routed;
after routing and extraction the round ended at +1.6 ps. The project's
checks on R47's final layout gave an insertion of 331.9 ps and a skew of
59.2 ps at the slow corner and 59.9 ps at the fast one over 25,071 sinks
(limit 60 ps), 61.3% utilization, 15.2% SLVT of 131,319 cells, and both
clock trunks on M5 and M6 alone (``clk_core`` 88 nets and 7,391 um,
``clk_fab`` 17 nets and 1,085 um). The routed netlist was proved equal to
the placed one, and the placed one to the RTL.

Sign-off's slack, electrical and clocks checks on R47's layout passed
setup at +3.8 ps and hold at +6.7 ps, and failed the port register skew
of ``clk_core``:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 2706 s
         fail port_skew/func/SS/clk_core: 0.034926 ns (at most 0.0333), u_out_port.head_data[113]$_DFF_P_/CLK at 0.3128, mean 0.2779; 1 of 760 port registers over

The register hangs below the moved gate. The closing round's trim had
given that branch's three leaf buffers LVT just before the move, since the
branch came early, and the gate, in LVT, then drove the branch net of
35.5 fF with 100 ps of slew: at the slow corner the register's clock came
40.5 ps later than before the move. The whole run R48 (``make signoff``
from a clean clone of 0e5d616, the commit of R47's flow) had rebuilt
R47's layout to its final stage, figure for figure, and was stopped after
22 of its checks (all passed, M4.S.2 open with 564 markers), since its
clocks check would fail as R47's did.

The move therefore runs in the slew round, before the closing round
measures and trims the branches, and the gate takes the buffer's flavor
(commit 6120673). R49 ran R43's layout from the slew round on with it:

.. code-block:: text

   gate_swap: u_out_port.u_head_gate.u_icg_split_5 (ICGx2_ASAP7_75t_L to ICGx5_ASAP7_75t_SL) below clkbuf_0__029531__split_5, enable slack -4.0 ps
   scene: 5_eco_3 func_slow    setup WNS    -0.2 ps  TNS      -0.2 ps  hold WNS    20.6 ps  TNS       0.0 ps
   scene: 5_eco_4 func_slow    setup WNS     0.0 ps  TNS       0.0 ps  hold WNS    20.6 ps  TNS       0.0 ps
   scene: 5_eco_4 func_fast    setup WNS   128.6 ps  TNS       0.0 ps  hold WNS     6.8 ps  TNS       0.0 ps

The closing round left the branch's leaf buffers in SLVT, the register's
clock came 18.9 ps earlier than in R47 and 21.6 ps later than before any
move, and the final extraction gave +1.2 ps of setup.

5 Drop at the required SRAM power (R43)
=======================================

Sign-off's power and drop checks ran on R43's final layout with the new
limits. The power figure holds the 69.0 mW added to the macros.

.. code-block:: text

   power total      140.2 mW on the run test=workload,seed=1, mode func, corner TT
   ir drop/VDD      2.2893 % (at most 3), 16 mV at clkbuf_leaf_16_clk_core (53.244, 121.77)
   ir drop/VSS      2.5803 % (at most 3), 18.1 mV at rebuffer116726 (202.635, 80.46)

The drop is under 3% on both rails at the required SRAM power, so the grid
stays as it is. Release 3.0's figures, 1.91% and 2.13%, had been taken
with each SRAM at its Liberty power alone.

6 Whole run R50
===============

R50 is ``make signoff SIGNOFF_ARGS="-j 8 --record"`` from a clean clone of
commit 4d35bb6, with an empty home folder. It took 1 h 47 min and at most
17.2 GB of memory, and rebuilt R49's layout: its final DEF equals R49's
byte for byte. Sign-off ended SIGNOFF OPEN with 29 checks passing, the
DRC rule M4.S.2 open under its ``tool:`` row (564 markers), and
``frozen``, ``antenna``, ``levels`` and ``record`` not applicable. The
project's own checks and the comparison of the abstract with release 1.1's
passed. Lines of its report:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2098 s
   PASS  clocks       16 of 16 items passed, 3926 s
   PASS  ir           2 of 2 items passed, 2130 s
   OPEN  drc          3 of 4 items passed, 2186 s
   PASS  routing      6 of 6 items passed, 4594 s
   setup/func/SS pass 0.003004 ns (at least 0), m_axis_tready to clone_5_u_out_port_u_head_gate_u_icg_split_2/ENA
   hold/func/FF pass 0.006723 ns (at least 0), u_in_port.head_keep[31]$_DFF_P_/QN to u_in_port.head_data[172]$_DFF_P_/SI
   port_skew/func/SS/clk_core pass 0.029181 ns (at most 0.0333), u_scanner.g_grain[1].grain_q[72]$_DFF_P_/CLK at 0.3071, mean 0.2779; 0 of 760 port registers over
   power total      140.2 mW on the run test=workload,seed=1, mode func, corner TT
   ir drop/VDD      2.2893 % (at most 3), 16 mV at clkbuf_leaf_16_clk_core (53.244, 121.77)
   ir drop/VSS      2.5804 % (at most 3), 18.1 mV at rebuffer116726 (202.635, 80.46)
   SIGNOFF OPEN qzpe (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, levels, record

The main figures are listed below against release 3.0's whole run R39.

===================================  ======================  ======================
Figure                               Release 3.0 (R39)       Release 3.1 (R50)
===================================  ======================  ======================
Setup slack, slow, ``func``          +14.7 ps                +3.0 ps
Hold slack, fast                     +7.3 ps                 +6.7 ps
Port register skew, slow             29.1 ps                 29.2 ps (limit 33.3)
Insertion, skew (own check), slow    323.2 ps, 52.2 ps       331.9 ps, 59.2 ps
Power, SRAMs at Liberty power        71.28 mW                71.19 mW
Power, sign-off's figure             71.28 mW                140.19 mW
Drop, VDD and VSS                    1.91%, 2.13% (Liberty   2.29%, 2.58%
                                     power alone)
Synthesized cells                    109,002                 109,716
Placed standard cells                125,979                 131,317
Utilization                          62.0%                   61.3%
SLVT share                           16.4%                   15.2%
Coverage, lines and branches         99.2%, 98.4%            99.2%, 98.5%
Mutants                              28 of 30, 14 of 20      28 of 30, 14 of 20
M4.S.2 markers                       560                     564
===================================  ======================  ======================

The survivors of the mutants are release 2.0's eight. CI ran on a clean
clone of the same commit with an empty home folder and passed 16 of 16
steps in 32 min 32 s. Its layout after the closing round equals R50's,
and its route check read 0 markers after the route and after each of the
four rounds, a setup slack of 0.0 ps and a hold slack of 6.8 ps.

7 Release run R51
=================

R51 is ``signoff run signoff/qzpe.toml --release -j 8`` with its own output
folder, in R50's clone at commit 60819ce, which adds R50's record and the
M4.S.2 row's new count and changes no input of the flow. It took 70 min
24 s and ended SIGNOFF FAIL with 30 checks passing and the DRC rule M4.S.2
failing, since a release accepts no pending item. Its record check passed
17 of 17 items, and 93 of its 94 figures equal R50's; the other is the
simulator's run time (14.5 s against 17.4 s).

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1969 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL qzpe (not signed off): 30 passed; failed: drc; not applicable: frozen, antenna, levels

8 Not done
==========

* R42's stages after routing were spoiled by a rebuild of its folder and
  are not used. R46 was stopped after its first repair round, and R48 after
  22 of its checks.
* The gate swap handles a gate whose output drives one buffer alone, and
  it costs the moved gate's flops about 20 ps of clock arrival.
* The flow's slack after the closing round is 0.0 ps by its scene report
  and +0.6 ps by ``make path-classes``; the two differ in their sessions'
  extraction and scenes, which was not traced further.

