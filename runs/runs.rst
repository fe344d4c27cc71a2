.. ----------------------------------------------------------------------
.. runs.rst : table of layout and synthesis runs
.. ----------------------------------------------------------------------

==========
Run table
==========

Each run that decided something is listed below, with its record. Slack is
at the slow corner in the ``func`` mode unless the record says otherwise.

====  ========  ============  ========  ========  =========  ========  ===  =======  ===================
Run   Commit    Stage         WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC  Cells    Record
====  ========  ============  ========  ========  =========  ========  ===  =======  ===================
R01   43b9148+  synthesis     -361      -1,146.5  n/a        n/a       n/a  145,136  r01_trial_synthesis
R02   1875aac   clock tree    -86       -22.9     5.1        n/a       n/a  126,432  r02_first_tree
R03   82a8569+  clock tree    -6.9      -0.014    9.0        n/a       n/a  128,404  r03_reset_tree
R04   eeed861   sign-off      -54.4     -0.95     -26.8      0         222  126,248  r04_first_signoff
R05   7c147fc   repair round  -3.8      -0.011    12.7       0         n/a  n/a      r05_repair_round
R06   c964717   sign-off      +8.4      0         7.4        0         561  142,247  r06_hold_census
R06b  6a3c8c8   slack only    +8.6      0         7.3        0         n/a  142,819  r06_hold_census
R07   a2dd130   repair round  -9.8      -0.010    8.3        0         n/a  129,216  r07_chain_order
R08a  7c66935   repair round  +14.9     0         8.1        0         n/a  129,248  r08_whole_run
R08   65c9ce2   sign-off      met       0         met        0         601  132,658  r08_whole_run
R09   0957915   partial       +19.4     0         +7.0       0         528  128,378  r09_frozen_outline
R10   746f9f3   flow          +10.9     0         +7.3       0         n/a  n/a      r09_frozen_outline
R11   959fc79   sign-off      +12.9     0         +7.2       0         576  129,540  r11_release
R12   3375f4c   slack only    +13.9     0         +7.2       0         n/a  n/a      r11_release
R13   7ec9797   sign-off      +17.8     0         +7.9       0         576  130,022  r11_release
R14   80d52d3   sign-off      +17.8     0         +7.9       0         576  130,022  r14_clock_estimate
R15   31b626e   sign-off      +17.8     0         +7.9       0         576  130,022  r15_eco1
R15e  31b626e   ECO sign-off  +17.8     0         +7.9       0         576  130,212  r15_eco1
R16   b83222b   ECO release   +17.8     0         +7.9       0         576  130,212  r15_eco1
R16d  b83222b   DRC only      n/a       n/a       n/a        n/a       576  n/a      r15_eco1
R17d  6f26901   ECO DRC only  n/a       n/a       n/a        n/a       576  n/a      r15_eco1
R18   a1471aa   power only    n/a       n/a       n/a        n/a       n/a  n/a      r18_power
R19   77214c8   trial         +16.0     0         +6.5       n/a       n/a  n/a      r19_release_2_0
R20   b384019   trial         +14.9     0         +15.2      n/a       n/a  n/a      r19_release_2_0
R21   6dc901c   trial         -109.8    -0.153    +6.7       n/a       n/a  n/a      r19_release_2_0
R21b  f617df6   trial         +1.0      0         +6.7       n/a       n/a  n/a      r19_release_2_0
R22   dd36949   trial         +3.2      0         +5.8       n/a       n/a  n/a      r19_release_2_0
R22b  dd36949   trial         +3.2      0         +5.8       n/a       n/a  n/a      r19_release_2_0
R23a  none      trial         -22.4     -0.739    +6.8       n/a       n/a  n/a      r19_release_2_0
R23b  none      trial, route  +3.4      0         -8.1       n/a       n/a  n/a      r19_release_2_0
R23c  none      trial, route  -35.5     -1.342    +5.6       n/a       n/a  n/a      r19_release_2_0
R23d  none      trial, route  -34.7     -0.117    +5.6       n/a       n/a  n/a      r19_release_2_0
R24   908cb67   sign-off      +6.4      0         +5.7       0         554  130,317  r19_release_2_0
R25   none      release run   n/a       n/a       n/a        n/a       n/a  n/a      r19_release_2_0
R26   91b66c3   checks only   +5.2      0         +5.7       n/a       n/a  n/a      r19_release_2_0
R27   dd3c4b8   checks only   +16.5     0         +5.0       n/a       n/a  n/a      r19_release_2_0
R28   6ffa8c0   checks only   +16.5     0         +6.8       n/a       n/a  n/a      r19_release_2_0
R29   51229d6   sign-off      +16.5     0         +6.8       0         536  129,192  r19_release_2_0
R30   1e21252   release run   +16.5     0         +6.8       0         536  129,192  r19_release_2_0
R31   51229d6   timing only   -36.9     -11.891   n/a        n/a       n/a  129,192  r31_release_3_0
R32   138e586   trial         +10.0     0         +6.0       n/a       n/a  129,762  r31_release_3_0
R33   31473e9   checks only   +16.5     0         +7.3       n/a       n/a  125,535  r31_release_3_0
R34   none      trial         +10.1     0         +6.5       n/a       n/a  125,427  r31_release_3_0
R35   none      trial, route  -56.2     -5.056    -2.7       n/a       n/a  123,827  r31_release_3_0
R36   none      trial, route  -48.3     -8.089    +3.5       n/a       n/a  127,641  r31_release_3_0
R37   none      trial         +11.2     0         +7.4       n/a       n/a  125,537  r31_release_3_0
R38   3796280   trial         +9.9      0         +7.3       n/a       n/a  125,979  r31_release_3_0
R39   9c7a02d   sign-off      +14.7     0         +7.3       0         560  125,979  r31_release_3_0
R40   fa5603e   release run   +14.7     0         +7.3       0         560  125,979  r31_release_3_0
R41   f9c1a84   trial         -26.3     -2.840    +6.5       n/a       n/a  n/a      r41_release_3_1
R42   none      trial, route  -31.6     -0.565    n/a        n/a       n/a  n/a      r41_release_3_1
R43   none      trial         -4.4      -0.006    +6.8       n/a       n/a  131,319  r41_release_3_1
R44   none      trial         -19.4     -0.390    n/a        n/a       n/a  n/a      r41_release_3_1
R45   none      trial         -3.7      -0.009    +6.2       n/a       n/a  n/a      r41_release_3_1
R46   none      trial, route  -58.8     -7.473    +5.6       n/a       n/a  n/a      r41_release_3_1
R47   be3b04b   trial         +1.6      0         +6.8       n/a       n/a  131,319  r41_release_3_1
R48   0e5d616   sign-off      +1.6      0         +6.8       n/a       564  131,319  r41_release_3_1
R49   6120673   trial         +1.2      0         +6.8       n/a       n/a  131,317  r41_release_3_1
R50   4d35bb6   sign-off      +3.0      0         +6.7       0         564  131,317  r41_release_3_1
R51   60819ce   release run   +3.0      0         +6.7       0         564  131,317  r41_release_3_1
====  ========  ============  ========  ========  =========  ========  ===  =======  ===================

R18 is sign-off's power and drop checks alone on release 1.1's layout
under the SRAMs' Liberty power. R19 to R23d are trial layouts of release
2.0; R19's slack is sign-off's (its slack, electrical and power checks
alone), the others' the flow's after the two repair rounds, or of the
routed stage where the row says route. The R23 trials were made on the
working tree and not committed. R24 is the whole run of ``make signoff``
from a clean clone of 908cb67; its figures are sign-off's. R25, the
release run, was not made. R26 and R27 are runs of some of sign-off's
checks alone (``--only``) on trial layouts: R26 on R24's layout with the
slew round, R27 on the layout of dd3c4b8, and R28 on R27's layout with the
closing round of 6ffa8c0. R29 is the whole run of ``make signoff`` from a
clean clone of 51229d6, whose final DEF equals R28's; its figures are
sign-off's. R30 is the release run on R29's build, at 1e21252, which adds
R29's record. ``signoff.csv`` holds the figures of R29, written by its
``--record``.

R31 to R38 belong to release 3.0, at 666 ps. R31 timed R29's routed layout
at the new period with nothing changed. R32 to R38 are trial layouts with
the flow's slack after the closing round, or of the routed stage where the
row says route; R33's slack is sign-off's, from its slack, electrical,
clocks, power and drop checks alone. R34 to R37 were made on the working
tree; the changes of R34 and R37 joined the flow in 39b4b21, and those of
R35 and R36 were not taken. R39 is the whole run of ``make signoff`` from a
clean clone of 9c7a02d, whose final DEF equals R38's; its figures are
sign-off's, and ``signoff.csv`` holds them, written by its ``--record``.
R40 is the release run on R39's build, at fa5603e, which adds R39's record.

R41 to R47 belong to release 3.1. R41 built its RTL (f9c1a84) with release
3.0's flow. R42 to R46 are trial layouts from RTL made on the working tree,
each with one setting changed, and R47 ran R43's closing round again with
the gate swap of be3b04b; their slack is the flow's after the final
extraction, or of the routed stage where the row says route. R43's cell
count is R47's, whose closing round changed a few cells. Sign-off's power
and drop checks also ran on R43's layout under the new limits (record
``r41_release_3_1``, section 5). R48 is a whole run of ``make signoff``
from a clean clone of 0e5d616, stopped after 22 of its checks; its row
gives the flow's figures of its layout, which equal R47's, and its DRC
markers. R49 ran R43's layout from the slew round on with the gate swap
of 6120673. R50 is the whole run of ``make signoff`` from a
clean clone of 4d35bb6, whose final DEF equals R49's; its figures are
sign-off's, and ``signoff.csv`` holds them, written by its ``--record``.
R51 is the release run on R50's build, at 60819ce, which adds R50's
record.

R04's cell count is of placed cells, R01 to R03 of synthesized or placed
cells as each record states, and from R06 on of the standard cells of the
final layout without fill and taps. R06's and R06b's slack is sign-off's,
R07's the flow's. R08's whole run was made from fb6c607, whose flow equals 65c9ce2's. R04b, the rerun of R04's function, power and
drop checks on a clean checkout, is described in r04_first_signoff.

R09's slack is sign-off's, from its slack, electrical, clocks and drc checks
alone. R10 is the flow run of the RTL change (228eb76) on R09's flow, with
the flow's slack. R11, R13 and R14 are whole runs from clean clones, R12 a
run of sign-off's slack and electrical checks alone. R14 rebuilt R13's layout
byte for byte, and its figures equal R13's. R15 is the whole run of
``make signoff`` from a clean clone of 31b626e: it rebuilt R13's layout byte
for byte and ran release 1.0's sign-off on it (row R15), then grafted ECO 1
into it and ran the ECO's sign-off, ``signoff/qzpe_eco1.toml``, on the ECO's
layout (row R15e). R16 is the release run of the ECO configuration on R15's
build of the ECO, and R16d a run of the drc check alone on release 1.0's
layout, both at b83222b. R17d is a run of the drc check alone on the ECO's
layout at 6f26901. Until R24, ``signoff.csv`` held the figures of the
whole run R13, written by ``signoff run signoff/qzpe.toml --record`` from
commit 7ec9797 and committed in 6f165e6; R14 and R15 wrote them again
unchanged. Its rows of ``qzpe_eco1`` are those of R15e. It is not edited by
hand.
