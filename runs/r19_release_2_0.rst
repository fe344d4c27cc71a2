.. ----------------------------------------------------------------------
.. r19_release_2_0.rst : release 2.0, power recovery, runs R19 to R30
.. ----------------------------------------------------------------------

=======================================
R19 to R30 Release 2.0, power recovery
=======================================

1 Change
========

Release 2.0 is a new implementation of ``qzpe`` from RTL in release 1.1's
slot on the chip. ECO 1's patches joined the RTL, the model and the
testbench at commit a1471aa, and the testbench is release 1.1's. The
power changes are those of the specification, section 13:

* each of the 18 SRAM macros is clocked through a clock gate of its own,
  opened by the bank's requests before arbitration (83480a1); the clock
  tree stage hangs each gate on the register tree with a leaf buffer of the
  macro's own beside its clock pin (77214c8, and dd36949 for the choice of
  the tap);
* the sequence encoder's four queue entries and the bit packer's two
  output entries are clocked only in the cycle that writes them (5b4f245);
* every signal pin stands at its place in release 1.1's abstract (6dc901c);
* the repair rounds keep hold buffers out of their slew repair (f617df6).

R18, the power analysis of release 1.1 under the SRAMs' Liberty power,
predicted 71.9 mW with the macro clocks gated (record ``r18_power``).

2 Trial layouts
===============

Each trial built the layout to GDS at ``LAYOUT_THREADS`` 8 with the flow of
its commit, from the placement of the trial before it where the inputs of
the earlier stages were the same. The setup and hold figures are the
flow's, worst over both modes at the slow and fast corners after the two
repair rounds; insertion and skew are the project's clock tree check on the
final layout at the slow corner, nominal, over every ``clk_core`` sink with
the 18 SRAM clock pins. Figures marked (a) are of the routed stage, before
the repair rounds. The trials of R23 were made on the working tree and not
committed; the options they tried stay in ``flow/tcl/cts.tcl`` with their
settings left off (``flow/settings.mk``).

=====  =======  ============================  ============  ===========  ==================  ================================
Run    Commit   Change                        Setup         Hold         Insertion, skew     Finding
=====  =======  ============================  ============  ===========  ==================  ================================
R19    77214c8  gates one buffer level above  +10.3 ps      +19.2 ps     352.6, 68.8 ps      the macro pins come last; 637 of
                the nearest register leaf                                                    the 814 pins moved along their
                (RTL of 83480a1)                                                             edges
R20    b384019  gates two buffer levels       +14.9 ps      +15.2 ps     328.6, 47.9 ps      met on this tree, with a
                above the leaf, on R19's                                                     register the latest sink
                synthesized netlist
R21    6dc901c  pins at release 1.1's         -109.8 ps     +6.7 ps      not read            the second repair round put a
                places, the RTL of 5b4f245                                                   HB1xp67 on a 28.5 fF net, with
                with the two storage gates                                                   670 ps of slew
R21b   f617df6  hold buffers kept out of the  +1.0 ps       +6.7 ps      379.0, 100.5 ps     two levels up is one level too
                rounds' slew repair                                                          few where one leaf buffer drives
                                                                                             another
R22    dd36949  tap chosen by estimated       +3.2 ps       +5.8 ps      357.9, 77.7 ps      the macro pins lie within the
                arrival against the median                                                   registers' spread; 29 registers
                register arrival                                                             late behind two leaf buffers in
                                                                                             series
R22b   dd36949  the tree builder's skew       +3.2 ps       +5.8 ps      357.9, 77.7 ps      the same layout: the builder's
                bound at 40 ps instead of 60                                                 own skew was 28.4 ps under both
                                                                                             bounds
R23a   none     the gate beside the tap's     -22.4 ps      +6.8 ps      352.8, 105.5 ps     the gate's long output wire is
                load nearest the macro                                                       later still
R23b   none     a tap buffer in front of      +3.4 ps (a)   -8.1 ps (a)  355.1, 88.5 ps (a)  registers later, one macro late
                every gate
R23c   none     no tap buffer, 8 um of wire   -35.5 ps (a)  +5.6 ps (a)  334.3, 89.8 ps (a)  two macros 45 and 62 ps early
                allowed on the trunk
R23d   none     a window of 10 ps around the  -34.7 ps (a)  +5.6 ps (a)  352.2, 83.7 ps (a)  registers late again
                median, tap buffers where
                cheaper
=====  =======  ============================  ============  ===========  ==================  ================================

R19 was also taken through sign-off's slack, electrical and power checks
(``signoff run signoff/qzpe.toml -D build=build/g1 -j 4 --only
slack,electrical,power``, 26 min): setup +16.0 ps and hold +6.5 ps passed,
electrical passed 13 of 13 items, and the power was 69.50 mW, against
release 1.1's 135.05 mW (R18). Its abstract, compared with release 1.1's
by ``make compare-abstract``, had 637 of its 814 pins moved along their
edges, by 0.096 to 44.16 um, since the pin placer of release 1.0 placed
them anew on the new netlist. From commit 6dc901c every signal pin is
placed from a table written from release 1.1's abstract.

R22's flow was run before the tap buffer and window options were added to
the stage. The stage of dd36949, with those options off, made the same
taps and the same clock tree stage DEF (sha256 ``e0bcf1dc...``), and the
whole run R24 rebuilt R22's final DEF byte for byte.

In R22 the SRAM clock pins arrive at 283.9 to 341.0 ps, within the
registers' 280.2 to 357.9 ps. The latest sinks are 29 registers of the
block buffer's read ports and of control, under ``clkbuf_leaf_98``, which
the tree builder hung behind ``clkbuf_leaf_40`` over a net of 86 um (92 um
routed). The clock tree stage estimated them at 329.8 ps with 40.3 ps of
skew, and the routed layout gives 357.9 ps and 77.7 ps. A fix would take
this branch off the long net after the tree is built, or let the stage
judge the tree on routed clock wires; neither was tried.

3 Whole run R24
===============

R24 is ``make signoff SIGNOFF_ARGS="-j 8 --record"`` from a clean clone of
commit 908cb67 with sign-off 1.6d, in 1 h 45 min. It rebuilt R22's final
DEF byte for byte (sha256 ``08b1b5ed...``) and its hand-off views equal the
committed ones (``rebuilt`` passed). Sign-off ended::

    SIGNOFF FAIL qzpe (not signed off): 26 passed; failed: rtl, clocks, electrical; open: drc;
    not applicable: frozen, antenna, levels, record

The lines that say most are these::

    ERROR rtl          0 of 1 items passed, 222 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...
    OPEN  drc          3 of 4 items passed, 1967 s
            fail rule/M4.S.2: 554 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
    FAIL  electrical   7 of 13 items passed, 2305 s
            fail slew/func/SS: 29 pins over; worst clkgate_enable3808/A 0.4362 ns (at most 0.32), ...
    PASS  slack        36 of 36 items passed, 2312 s
    PASS  ir           2 of 2 items passed, 2403 s
    FAIL  clocks       13 of 16 items passed, 4188 s
            fail port_skew/func/SS/clk_core: 0.052408 ns (at most 0.0357), u_in_port.skid_data[155]$_DFF_P_/CLK
              at 0.3395, mean 0.2871; 151 of 763 port registers over
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 154 s
    figures: ... power_mw=68.226 period_ns=0.714 setup_slack_ns=0.006431 hold_slack_ns=0.00565 ...

Every other check passed: lock, rebuilt, size, design, bench (2,048 and
1,024 cycles), structure, mutants (28 of 30 and 15 of 20), coverage (99.1%
of lines, 98.5% of branches), crossings, equiv, grid, placement, gatesim
(24 of 24), power, lvs, macros, parasitics, corners, exceptions,
constrained, sdc and routing. The power goal passed at 68.23 mW against
95 mW. The project's own checks passed but for the clock tree check, whose
routed skew is 77.7 ps against 60 ps at the slow corner, and the abstract
equals release 1.1's (``make compare-abstract``). The three failures, with
their causes and what was done:

* ``rtl``: the sequence encoder's queue entries and the bit packer's output
  entries, unpacked arrays whose entries are written each on its own gated
  clock, became in sign-off's RTL reader one memory with several write
  clocks, which it could not map. They are packed arrays from commit
  dd3c4b8, which gives the same cells and registers, with the entries'
  registers renamed. The RTL and bench checks of R27 judge that change.
* ``electrical``: 29 pins over 320 ps at the slow corner, on a scan enable
  leaf net (``scan_en_leaf_405``, a ``BUFx4`` on 72 fF that carries 20 of
  the tree builder's enable buffers of copied clock gates, 436 ps) and on a
  ``NOR2xp33`` that drives 27 um to an SRAM data pin (419 ps). The second
  repair round had met its slew limit on global routes, and the libraries'
  limits do not flag an output pin. From commit 91b66c3 a third round
  repairs slew alone and holds every pin to 320 ps (R26).
* ``clocks``: the port register skew of ``clk_core`` is 52.4 ps against
  35.7 ps. The late port registers are those of the input port, behind the
  same long leaf-to-leaf net as the clock tree check's latest sinks
  (section 2). This stays open.

The power of R24 by group, generated by ``scripts/power_breakdown.py
--signoff build/signoff/qzpe --netlist build/qzpe/final.v`` in R24's
clone, is below, with release 1.1's from R18.

=============  ===========  ============
Group          Release 1.1  Release 2.0
=============  ===========  ============
SRAMs          71.09 mW     7.95 mW
Clock network  22.00 mW     19.42 mW
Registers      26.69 mW     26.26 mW
Logic          15.27 mW     14.59 mW
Total          135.05 mW    68.23 mW
Leakage        2.65 mW      2.63 mW
=============  ===========  ============

The SRAMs' clock pins draw 5.09 mW against 67.82 mW. A block buffer bank
is clocked in 12.4% to 17.7% of the workload's 17,853 cycles, a match
table bank in 1.7% to 1.9% and a sequence memory in under 0.1%. The block
draws 3.7 mW less than the 71.9 mW predicted (R18), mostly in the clock
network (19.42 mW against 22.00 mW), whose tree is new and whose macro
branches switch only behind their gates. The static drop is 1.79% on VDD and 1.70%
on VSS.

4 Slew round and renamed entries, R26 and R27
=============================================

R26 is the slew round of commit 91b66c3 on R24's layout: the flow from
R24's second repair round on, built from the stages of R22 (trial folder
``g13``), and then ``signoff run signoff/qzpe.toml -D build=build/g13 -j 4
--only slack,electrical,clocks,power,ir``. The round found 6 slew
violations, resized 6 cells and added 4 buffers, and routed 19 nets again.
The flow's figures after it are +2.4 ps of setup and +5.8 ps of hold, and
its own reading of every pin with ``scan_en`` free gave none over 320 ps
(worst 287.5 ps). Sign-off::

    PASS  power        4 of 4 items passed, 1173 s
    PASS  electrical   13 of 13 items passed, 1618 s
    PASS  slack        36 of 36 items passed, 1621 s
    FAIL  clocks       13 of 16 items passed, 3209 s
            fail port_skew/func/SS/clk_core: 0.05242 ns (at most 0.0357), ...
    PASS  ir           2 of 2 items passed, 3466 s
    figures: power_mw=68.227 period_ns=0.714 setup_slack_ns=0.005182 hold_slack_ns=0.00565

R27 is the layout of commit dd3c4b8, whose RTL has the gated entries as
packed arrays, built from synthesis with the slew round (trial folder
``g14``), with ``--only rtl,electrical,slack,clocks,power,ir``. The
synthesized netlist has R24's cells and registers with the entries'
registers renamed, and placement and the tree came out anew. The flow gave
+11.1 ps of setup and +6.9 ps of hold, and the project's clock tree check
314.2 ps of insertion and 62.2 ps of skew at the slow corner. Sign-off::

    PASS  rtl          7 of 7 items passed, 773 s
    FAIL  electrical   7 of 13 items passed, 1368 s
            fail slew/func/SS: 1 pins over; worst load_slew20065/A 0.53 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 1370 s
    PASS  power        4 of 4 items passed, 1447 s
    PASS  clocks       16 of 16 items passed, 2908 s
    PASS  ir           2 of 2 items passed, 3354 s
    figures: power_mw=69.168 period_ns=0.714 setup_slack_ns=0.016489 hold_slack_ns=0.005006

In R27 the ``clk_core`` port register skew is 24.1 ps at the slow corner
(limit 35.7 ps) and ``clk_fab``'s 13.3 ps, so the clocks check passes; the
static drop is 1.64% on VDD and 1.68% on VSS at 69.17 mW. Only the
project's own skew check, 62.2 ps against 60 ps, and the one slew pin
below remain of R24's misses on this layout.

The one pin over in R27 is the input of a buffer that the slew round put
in, whose net from the buffer before it, 37 um away, was routed again with
393 um of wire when the router mended its markers, a detour of the kind
that the second round was added for on c785862. The round's repair saw the
net on its global route. The slew round therefore does not yet close slew
on every layout; a round that reads its own routed result, or a bound on
the detours of the mended nets, is the next step.


5 Closing round, R28
====================

R28 is the closing round of commit 6ffa8c0 on R27's layout: the stages of
R27 up to the slew round were copied into trial folder ``g15``, and the new
round, the final stage, the GDS and the views were built from them
(``make BUILD_DIR=build/g15 -o build/g15/5_eco_3.odb gds``, then ``make
views``). The change to the earlier rounds' script only adds reports, so
their results stand. The round reads the slew round's extracted layout and
did three things:

* SRAM clock trim: the clock pin of ``u_block_buf.g_bank[4]`` arrived at
  264.6 ps with the mode's derates, 65.3 ps before the latest register
  (329.9 ps) and so more than 50 ps before it. Its leaf buffer
  ``clock_sram_buffer_4`` went from ``BUFx12_ASAP7_75t_SL`` to
  ``BUFx12_ASAP7_75t_R``, and the pin to 281.5 ps (the ``LVT`` flavor gave
  270.9 ps, short of the bound). The other 17 pins were within the bound.
  The flavors share outline and pin shapes, so no wire moved.
* Hold: no endpoint failed; the repair padded three endpoints that met hold
  too narrowly, with one hold buffer and one resized cell.
* Slew: one violation on the extracted layout, at the load of the detoured
  net; three cells were resized, six nets routed again, and no net came
  out over three times its pins' span.

The flow then read +11.1 ps of setup and +6.9 ps of hold, as after the
slew round, and no pin over 320 ps on the round's own extraction. The
project's clock tree check gives 314.2 ps of insertion and 46.5 ps of skew
at the slow corner (42.3 ps typical, 42.1 ps fast), against R27's 62.2 ps:
the SRAM clock pins now arrive at 268.1 to 295.7 ps, within the registers'
267.6 to 314.2 ps, with gate delays of 27.2 to 38.1 ps and buffer delays of
34.1 to 36.5 ps (51.4 ps for the ``RVT`` buffer), derates off. The
hand-off views rebuilt from this layout were committed in 51229d6 (the
abstract unchanged). Sign-off's checks alone (``signoff run
signoff/qzpe.toml -D build=build/g15 -j 4 --only slack,electrical,clocks``,
45 min)::

    PASS  electrical   13 of 13 items passed, 1060 s
    PASS  slack        36 of 36 items passed, 1062 s
    PASS  clocks       16 of 16 items passed, 2692 s
    figures: period_ns=0.714 setup_slack_ns=0.016489 hold_slack_ns=0.006802

6 Whole run R29
===============

R29 is ``make signoff SIGNOFF_ARGS="-j 8 --record"`` from a clean clone of
commit 51229d6 with sign-off 1.6d, in 88 min 50 s. Its final DEF equals
R28's byte for byte (sha256 ``3d19bc94...``), and its hand-off views equal
the committed ones (``rebuilt`` passed). Sign-off ended::

    SIGNOFF OPEN qzpe (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, levels, record

The lines that say most are these::

    PASS  rtl          7 of 7 items passed, 1140 s
    PASS  power        4 of 4 items passed, 1367 s
    PASS  electrical   13 of 13 items passed, 1905 s
    PASS  slack        36 of 36 items passed, 1911 s
    OPEN  drc          3 of 4 items passed, 2108 s
            fail rule/M4.S.2: 536 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 2170 s
    PASS  clocks       16 of 16 items passed, 3446 s
    PASS  ir           2 of 2 items passed, 3483 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 118 s
    figures: ... power_mw=69.167 period_ns=0.714 setup_slack_ns=0.016489 hold_slack_ns=0.006802 ...

Every other check passed: lock, rebuilt, size, bench (2,048 and 1,024
cycles), structure, design, placement, coverage (99.1% of lines, 98.5% of
branches), crossings, equiv, grid, lvs, gatesim (24 of 24), parasitics,
corners, constrained, exceptions, sdc, macros and routing. M4.S.2, the
``tool:`` row, is the only open item, with 536 markers, all between an SRAM
abstract's signal pin and its own supply strap as before. The figures that
the targets name:

* setup +16.5 ps (func, slow), hold +6.8 ps (fast); every mode and corner
  met;
* ``clk_core`` port register skew 24.1 ps at the slow corner (limit
  35.7 ps), 24.6 and 25.0 ps at typical and fast; ``clk_fab`` 13.3 ps;
  clock pin slew at most 37.7 ps at the typical corner (limit 60 ps);
* power 69.17 mW against the goal of 95 mW; static drop 1.64% on VDD and
  1.68% on VSS;
* mutants 28 of 30 and 14 of 20 (bars 26 and 14): the control draw of the
  packed-array RTL (dd3c4b8) has one survivor more than R24's, mutant 99,
  listed in the verification plan, section 3.5;
* 113,572 synthesized cells; 129,192 placed standard cells, 14.4% SLVT;
  62.3% utilization.

The project's own checks passed (``make own-checks``): insertion 314.2 ps
and skew 46.5 ps at the slow corner on the routed layout, 320.1 ps and
54.9 ps at the clock tree stage on estimates; 18 scan chains of 27,231
flops shifted bit for bit; the reset state at every output; no clock trunk
shape off M5 and M6 (78 nets, 7,274 um); no shape on a reserved M6 or M7
track; no cell short of its padding (0 of 68,724); no M4 end pair under
40 nm among the block's shapes; SLVT 14.4%; outline, aspect and
utilization. The abstract equals release 1.1's (``make compare-abstract``:
814 pins, outline and order equal).

The power of R29 by group, generated by ``scripts/power_breakdown.py
--signoff build/signoff/qzpe --netlist build/qzpe/final.v`` in R29's
clone, table a::

    =============  =======  ========  =========  =======  =======  =====
    Group            Cells  Internal  Switching  Dynamic  Leakage  Total
    =============  =======  ========  =========  =======  =======  =====
    Clock network    3,363      8.16      11.47    19.63     0.07  19.70
    Registers       27,231     24.11       2.14    26.26     0.05  26.31
    Logic           98,598      4.51      10.52    15.02     0.21  15.23
    SRAMs               18      5.14       0.47     5.61     2.32   7.93
    Total          129,210     41.92      24.60    66.52     2.65  69.17
    =============  =======  ========  =========  =======  =======  =====

The SRAMs' clock pins draw 5.09 mW; against R24 the block draws 0.94 mW
more, mostly in logic (15.23 against 14.59 mW) and the clock network
(19.70 against 19.42 mW), on a layout placed and routed anew (R27).

7 Release run
=============

The release run R25 (``signoff run signoff/qzpe.toml --release``) was not
made after R24: the whole run failed three checks.

R30 is the release run of release 2.0, ``signoff run signoff/qzpe.toml
--release -j 8``, with its output in a folder of its own (``--out``) and
sign-off 1.6d, in R29's clone brought to commit 1e21252. The commits after 51229d6 add R29's record
and the M4.S.2 marker count and change no input of the flow, so the run
judged R29's build. A release accepts no pending item, and M4.S.2 then
fails. It took 77 min 27 s and ended::

    FAIL  drc          3 of 4 items passed, 2031 s
            fail rule/M4.S.2: 536 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
    PASS  electrical   13 of 13 items passed, 2159 s
    PASS  slack        36 of 36 items passed, 2165 s
    PASS  clocks       16 of 16 items passed, 3826 s
    PASS  ir           2 of 2 items passed, 3854 s
    PASS  routing      6 of 6 items passed, 4491 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 135 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL qzpe (not signed off): 30 passed; failed: drc; not applicable: frozen, antenna, levels

Every other check passed, and the record check found R29's figures again:
93 of the report's 94 figures equal R29's, and the one that differs is the
run time of the RTL simulation (10.38 s against 13.05 s). The M4.S.2 row
was tried again in R29 and R30, with 536 markers in each, in the same 154
of the die's 770 windows. Release 2.0 goes out from R29's layout, built
from commit 51229d6, not signed off, with M4.S.2 as its one open item.
CI of commit 9b5064e, run beside R30 on a clean clone with an empty home
folder, passed 15 of 15 steps in 24 min 19 s, and its layout after the
closing round equals R29's byte for byte.

8 Not done and unchecked
========================

* The closing round's trim moves a macro's clock only in steps of a
  threshold flavor (6.3 and 16.9 ps for a ``BUFx12`` at the slow corner)
  and only later, never earlier; a macro late beyond the registers is not
  mended by it. Its bound is read with the mode's derates, while the
  project's skew check takes them off.
* The closing round reroutes the nets that it changes and is judged only by
  its own extraction and sign-off; no further round reads its result. In
  R28 and R29 it found no pin over the slew limit and no detoured net.
* The register gates of the extend engines and the match selector's queue,
  which the analysis of R18 lists, were not made.
* An ``ICGx1`` alone on an SRAM clock pin, which the plan puts at about
  357 ps of slew, was not measured; every gate drives a leaf buffer.
