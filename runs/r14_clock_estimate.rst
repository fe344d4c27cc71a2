.. ----------------------------------------------------------------------
.. r14_clock_estimate.rst : clock tree stage estimate and run R14
.. ----------------------------------------------------------------------

=============================================
R14 Clock tree stage estimate and a rerun
=============================================

1 Run
=====

R14 is the whole sign-off run of commit 80d52d3, made with
``make signoff SIGNOFF_ARGS="-j 8 --record"`` from a clean clone, with
sign-off 1.6d, in 1 h 46 min. The commit drops ``set_wire_rc -clock`` from
the flow and reads the clock tree stage in the project's check as the flow
does (section 2). The flow rebuilt R13's layout. Synthesis, placement, tree,
routed and final DEF files and netlists are byte for byte those of R13, and
the GDS differs from R13's in its date stamps alone. Sign-off ended as R13
did::

    PASS  equiv        6 of 6 items passed, 349 s
    PASS  mutants      2 of 2 items passed, 2037 s
    OPEN  drc          3 of 4 items passed
            fail rule/M4.S.2: 576 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
    PASS  slack        36 of 36 items passed, 2370 s
    PASS  clocks       16 of 16 items passed, 4474 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN qzpe (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, levels, faults, record

Each of the 94 figures of its report equals R13's but the simulator's run
time, and ``runs/signoff.csv`` was written again unchanged. The project's
own checks passed (``make own-checks``, 37 lines).

2 Clock tree stage
==================

The project's clock tree check read the clock tree stage 40 ps above the
routed layout. It reads the stage's DEF, which carries no routing layers, and
estimated the clock wires with the M5 wire values that the flow gave
``set_wire_rc -clock``. The flow's stages run with the routing layers set,
M5 and M6 for the clock from the tree stage on. The estimates then take the
resistance and capacitance of those two layers, and ``set_wire_rc -clock``
has no effect. Three measurements on R13's layout show this.

* In a session on the DEF, the estimated wire capacitance of the root net
  ``clknet_0_clk_core`` followed ``set_wire_rc -clock`` (17.8 fF with the M5
  values), and stayed at 16.1 fF whatever it was given once
  ``set_routing_layers -signal M2-M7 -clock M5-M6`` was in force.
* A clock tree stage run with half the capacitance given to
  ``set_wire_rc -clock`` wrote a DEF identical to R13's, with the same
  builder report (latency 300.1 to 328.5 ps, 521 buffers on ``clk_core``).
* A rebuild from synthesis without the command gave every stage's DEF
  identical to R13's.

The flow therefore no longer sets it, and the check sets the flow's routing
layers before it estimates. It fails when they are not given. Over the 2,809
clock nets named by the tree builder, the estimate gives 8,479 fF of wire
capacitance and the extraction of the final layout 8,013 fF, 5.8% less. The
figures at the slow corner, nominal, over all 25,038 ``clk_core`` sinks, are
listed below.

================================  ===============  ===============  ==========
Figure                            Check before     Check now        Routed
================================  ===============  ===============  ==========
Insertion, clock tree stage       370.9 ps         339.2 ps         331.4 ps
Skew, clock tree stage            51.2 ps          39.5 ps          39.8 ps
Insertion, typical and fast       302.1, 266.0 ps  272.4, 237.5 ps  262.9, 226.7 ps
================================  ===============  ===============  ==========

The stage now reads 7.8 ps above the routed insertion at the slow corner,
and 9.5 and 10.8 ps above it at the typical and fast corners. The record of
R09 said that the check read the M5 values that the builder is given. The
builder's tree does not change with those values, so they never reached it.

3 Mutant 8
==========

The verification plan's account of mutant 8 was corrected. Sign-off changes
the hold test of engine 3 alone, in the unrolled loop of the selector. Such
a candidate arises only in an encode of five hits or more, where the read
bound credits no reuse, so no case can show the extra reads. Three
approaches were tried and none was kept (verification plan, section 3.5).
At commit 33c2d9a the CI set caught 28 of 30 and 16 of 20 mutants, with
survivors 8, 16, 90, 95, 97 and 102, as in R13.

4 Not done
==========

No release run was made on commit 80d52d3. Release 1.0 stays the release of
R13's layout, which R14 rebuilt unchanged. The M4.S.2 row was judged again
by sign-off 1.6d with the same 576 markers. The layout and density pictures
in ``runs/`` are those of R13, the same layout.
