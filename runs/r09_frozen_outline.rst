.. ----------------------------------------------------------------------
.. r09_frozen_outline.rst : frozen outline, split clock gates, M2 floor
.. ----------------------------------------------------------------------

==========================================================
R09 Frozen outline, clock gates by location, signals on M2
==========================================================

1 Run
=====

Commit 0957915 was taken from the synthesized netlist to GDS in the main
work tree (``make gds picture``, eight threads), in 14 minutes against about
40 for R08. It changes four things at once, each for a cause read off R08.

Outline
  The die is frozen at 344.736 by 215.46 um (1.6 to 1, 74,277 um2), whose
  core of 71,875 um2 holds R08's 44,590 um2 of cells and macros at 62.0%.
  R08's die was 1.588 to 1 and 75,022 um2, and both outline checks fail on
  it (section 4).

Strips
  R08 placed 1,121 um2 of cells in the 33.7 um input strip (16% dense),
  9,733 um2 in the 88.2 um core strip (52%) and 3,680 um2 in the output
  strip. The shares now give 16.0, 103.9 and 56.7 um, so each strip is
  filled to about the same density.

Signal floor
  Signals start on M2. The kit's layer values give M1 no capacitance, so
  the global-route estimate took signal wire there as free, and the router
  used M1 over the cells' pins, where R08 had three V0.M1.AUX.3 markers.

Clock gates
  On R08's placement 96 gates drove 16,184 flops over spans up to 146 by
  174 um. Their output nets ran 200 to 250 um on M5 and M6 before the
  first buffer of the gated branch (up to 5.3 kohm and 52 fF), and the
  routed layout clocked the extend engines, the block buffer ports and the
  reference fetch 30 to 45 ps after the east side of the die. The flow now
  splits every gate whose flops spread over 50 um into copies beside their
  groups before the tree is built (92 gates, 393 copies). The scan enable
  tree is repaired after the tree with a 20% slew margin, because the
  copies add test enable loads.

2 Figures
=========

The flow's own figures of R08 and R09 at the slow corner are compared
below.

=========================================  ==================  ==================
Figure                                     R08                 R09
=========================================  ==================  ==================
Setup WNS at the clock tree stage          +7.0 ps             +2.1 ps
Setup WNS at global route, before repair   -214.6 ps           -60.1 ps
Setup WNS at global route, repaired        -10.1 ps            +15.0 ps
Setup WNS after detailed route             -202.3 ps           +4.0 ps
Setup WNS after the second round           -5.7 ps             +11.6 ps
Hold WNS after the second round, fast      +5.9 ps             +7.1 ps
Global-route wire length                   1,845,050 um        1,776,647 um
Tracks over 115% at global route           4,174               1,952
Share of the die over 100% at global route 11%                 9%
Hold cells at the end                      7,212               3,758
Clock gates at the end                     854                 2,859
SLVT share                                 16.3%               13.0%
Utilization by the frozen design           61.4%               62.0%
Flow time, synthesis to GDS                about 40 min        14 min
=========================================  ==================  ==================

The routed stage now lands 11 ps below the repaired global route, where
R08's lost 192 ps. R08's global route was crowded where the core strip meets
the block bank group, and detailed routing went round the crowding. The
wider core strip and the M2 floor took both the crowding and the loss away,
and the routed repair rounds changed little (140 hold cells and 79 resized
cells in the first).

The project's clock tree check gave the figures below over all 25,038
``clk_core`` sinks (``make check-clock-tree check-clock-tree-cts``).

=====================================  ==========  ==========  ========
Figure, slow corner                    R08         R09         Limit
=====================================  ==========  ==========  ========
Insertion, routed                      365.2 ps    328.1 ps    380 ps
Skew, routed                           95.9 ps     47.0 ps     60 ps
Insertion, clock tree stage            427.8 ps    356.5 ps    380 ps
Skew, clock tree stage                 98.8 ps     41.3 ps     60 ps
=====================================  ==========  ==========  ========

R08's clock tree stage figures were read on the kit's thin-layer clock wire
values (51 ohm/um), which the builder did not use. The check now reads the
M5 values that the builder is given, and stands 28 ps above the routed
insertion. On R08's layout the same check read 348.5 ps, which shows that
the structure and not the wire values made R08's routed skew.

3 Sign-off on the layout
========================

``signoff run --only slack,electrical,clocks`` and ``--only drc`` were run
on the R09 layout, each with its own output folder.

=============  =========  ============================================================
Check          Verdict    Items
=============  =========  ============================================================
slack          pass       36 of 36
electrical     pass       13 of 14, and the one failure is the pending slew row, which
                          nothing fails under any more
clocks         pass       16 of 17, and the one failure is the pending port skew row,
                          which nothing fails under any more
drc            open       V0.M1.AUX.3 has no marker, M4.S.2 has 528 in 154 of 770
                          windows
=============  =========  ============================================================

4 Outline checks on R08
=======================

Both outline checks were run once on R08's layout with the frozen values.
``make check-floorplan`` on R08's placement::

    FAIL  die_outline            345.168 x 217.350 um, frozen at 344.736 x 215.460
    FAIL  die_area               75022 um2, 73100 to 74400
    FAIL  aspect_ratio           die 1.5881 east-west over north-south, target 1.6 +- 0.5 %
    FAIL  utilization            0.6141 of the core of 72611 um2 by the frozen design's 44590 um2, target 0.62

``make check-outline`` on R08's final layout::

    outline          aspect ratio   1.588 (345.17 x 217.35 um, -0.7 %)  1.6 +- 0.5 %        FAIL
    outline          die area       75022 um2                           73100 to 74400 um2  FAIL

On R09 both pass (1.600, 74,277 um2, 62.1% routed).

5 R10
=====

The RTL change of commit 228eb76 (27 reference beats requested ahead in a
long compare, for the long-match goal) was taken through the same flow in
13 minutes. Synthesis gave 113,722 cells and a worst slack of -188.1 ps
(-168.3 ps before). The clock tree stage ended at -100.3 ps on a clock gate
copy's enable, the repaired global route at +2.6 ps, detailed route at
+1.3 ps and the second round at +10.9 ps, with +7.3 ps of hold at the fast
corner. The project's check reads 338.0 ps of insertion and 53.3 ps of skew,
the trunk check finds no trunk wire off M5 and M6, and the outline is 62.3%
full. The hand-off views were rebuilt from this layout (commit 746f9f3).

6 Not done
==========

No whole sign-off run was made on R09 or R10. A whole run from a clean
checkout of 746f9f3 was started and stopped before its synthesis ended, for
want of time in the session.
