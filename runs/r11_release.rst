.. ----------------------------------------------------------------------
.. r11_release.rst : whole runs on the new RTL and release 1.0
.. ----------------------------------------------------------------------

===============================================
R11 to R13 Whole runs and release 1.0
===============================================

1 Runs
======

R11
  The whole sign-off run of commit 959fc79 (the layout of R10), made with
  ``make signoff SIGNOFF_ARGS="-j 8 --record"`` from a clean clone, with
  sign-off 1.6d. Its flow rebuilt R10's layout in 14 minutes, and the
  committed views equalled the rebuilt ones. It ended SIGNOFF FAIL, with
  27 checks passing, one failing (electrical) and one open (drc, the M4.S.2
  row of ``signoff/pending``).

R12
  Commit 3375f4c: the routed repair mends slew with a margin, and the final
  stage reads its parasitics before its constraints. Taken from R10's
  routed stage to GDS, with ``signoff run --only slack,electrical``. A whole
  run of this commit was started and stopped in its sign-off part, once R11's
  drop figure had led to the grid change of R13.

R13
  Commit 7ec9797: the M8 straps span the core from edge to edge. The flow
  was run from the floorplan, since the grid is built there, and the release
  run was made from a clean clone with
  ``make signoff SIGNOFF_ARGS="-j 8 --record --release"``.

2 Findings of R11
=================

Two figures of R11 needed a change. The first failed, the second passed
with little margin.

One SRAM data input was over the slew limit in both modes at the slow
corner::

    FAIL  electrical   11 of 13 items passed, 2178 s
            fail slew/func/SS: 1 pins over; worst load_slew19037/Y 0.3256 ns (at most 0.32)

The driver is a slew buffer (``HB1xp67``) that the first routed repair round
had inserted on the net to ``u_block_buf.g_bank[4].u_ram.u_macro/wd_in[94]``.
The round met the limit on the buffer's global route, and its detailed route
came out 36 um long, 9.1 fF of wire, 323.8 ps on the flow's own extraction.
The round's repair of slew ran with no margin, while the nets that it changes
are routed again after it. The routed repair now mends slew to 90% of the
limit (``ECO_SLEW_MARGIN``).

The static drop of VDD was 2.8%, against the limit of 3%::

    PASS  ir           2 of 2 items passed, 4564 s
    drop/VDD   2.8 % (at most 3), 19.6 mV at u_scanner.g_lane[6].u_lane.sum_q[10]$_DFF_P_ (295.947, 212.49)
    drop/VSS   1.877 % (at most 3), 13.1 mV at clkbuf_leaf_94_clk_core (250.884, 178.2)

R08 read 1.78%. The worst point lies in the top row. With the frozen outline
the core is 211.14 um tall, and the M8 straps, 12 um apart from 2 um above
the south edge, left the last VDD strap at 202.16 um, 11 um below the north
edge. The rows above it were fed through the single-wire M7 straps alone. On
R08's taller core a VDD strap stood 1 um from the edge. The M8 pitch now
follows the core height (11.927 um), with a VSS strap 1.2 um inside the south
edge and a VDD strap 1.2 um inside the north edge.

The final stage's report also read -10.5 ps of setup, against the last
round's +10.9 ps on the same layout. It read the constraints before the
extraction, so they timed the clock tree without wires. The report now
follows the extraction, and reads the round's figure.

3 Before and after
==================

The table compares R11 with R13. Sign-off's figures are at the slow corner
in ``func`` unless the row says otherwise, and the project's clock tree
check reads the routed layout.

======================================  ===============  ===============
Figure                                  R11 (959fc79)    R13 (7ec9797)
======================================  ===============  ===============
Setup WNS, sign-off                     +12.9 ps         +17.8 ps
Hold WNS, sign-off, fast corner         +7.2 ps          +7.9 ps
Worst slew, sign-off                    325.6 ps (fail)  272.1 ps
Static drop, VDD                        2.80%            2.27%
Static drop, VSS                        1.88%            1.73%
Power, typical corner, workload         204.5 mW         204.0 mW
Port register skew, ``clk_core``        22.1 ps          16.2 ps
clk_core insertion, project's check     338.0 ps         331.4 ps
clk_core skew, project's check          53.3 ps          39.8 ps
Clock tree stage, insertion and skew    360.1, 39.7 ps   370.9, 51.2 ps
Global route, repaired                  +2.6 ps          +3.6 ps
Detailed route                          +1.3 ps          +3.5 ps
Last repair round (flow)                +10.9 ps         +10.7 ps
Final stage report (flow)               -10.5 ps         +10.7 ps
M4.S.2 markers                          576              576
Standard cells, final layout            129,540          130,022
Wire length, sign-off                   1,465,830 um     1,439,042 um
Sign-off verdict                        FAIL             OPEN
======================================  ===============  ===============

The M8 change left placement as it was, byte for byte, but the clock tree
stage came out otherwise, since the global routes that it estimates from
meet other M7 via pads. Its own figures read worse than R11's, and the
routed tree better.

4 Sign-off of R13
=================

R13's flow took the layout from synthesis to GDS in a clean clone and
rebuilt the views, which equalled the committed ones. A first
``make signoff SIGNOFF_ARGS="-j 8 --record --release"`` stopped at once
with "CI and releases compare figures with the record; write it in a run
of your own", after the flow, so the record was written by
``signoff run signoff/qzpe.toml -D build=build/qzpe -j 8 --record`` in the
same clone, on the same build. It ended::

    PASS  slack        36 of 36 items passed, 2468 s
    PASS  electrical   13 of 13 items passed, 2459 s
    PASS  clocks       16 of 16 items passed, 4415 s
    PASS  ir           2 of 2 items passed, 2325 s
    OPEN  drc          3 of 4 items passed, 2272 s
            fail rule/M4.S.2: 576 of 'Min. horizontal spacing between M4 : 40nm' at (66.61, 9.13) in qzpe, ...
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN qzpe (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, levels, faults, record

The project's own checks of ``make signoff`` passed on the same layout in
that clone. ``runs/signoff.csv`` holds the figures of this run, committed in
6f165e6. CI (``.ci/run`` with an empty home folder) passed on a clean clone
of 7ec9797 in 18 minutes 37 seconds, 13 steps of 13, while the run above
shared the machine.

5 Release run
=============

The release run, ``signoff run signoff/qzpe.toml -D build=build/qzpe -j 8
--release``, was made in the same clone on commit 6f165e6, which adds R13's
record and the marker counts of the M4.S.2 row to 7ec9797 and changes no
input of the flow, so it judged R13's build. A release accepts no pending
item, and M4.S.2 then fails. It ended::

    FAIL  drc          3 of 4 items passed, 2154 s
    PASS  clocks       16 of 16 items passed, 4430 s
    PASS  routing      6 of 6 items passed, 5064 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL qzpe (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, levels, faults

Every other check passed, and the record check found R13's figures again.
Release 1.0 goes out from this layout, not signed off, with M4.S.2 as its
one open item.

6 Manufacturability rules on R13
================================

The project's rule scripts, run by ``make signoff`` on the final layout::

    padding          listed cells  0 of 68810 short of padding  1 site each side  PASS
    clock_trunk      trunk nets  87 nets, 7204 um on M5/M6, 0 shapes off them  only M5/M6 beyond pin access  PASS
    reserved_tracks  M6 shapes    0 of 311580 on a reserved track                         none          PASS
    reserved_tracks  M7 shapes    0 of 97934 on a reserved track                          none          PASS
    m4_spacing       end spacing  0 pairs under 40 nm among 218782 merged M4 shapes  none  PASS

7 Not done
==========

The whole run of R12 was stopped, so R12 has sign-off's slack and
electrical figures alone. The M8 change was judged by sign-off's grid, ir,
lvs, slack and electrical checks on the layout before the whole run R13
(the same figures as R13's). The clock tree stage's figures stay 40 ps above
the routed insertion and were not correlated further. Mutant 8 survives.
