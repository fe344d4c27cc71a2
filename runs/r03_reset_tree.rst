.. ----------------------------------------------------------------------
.. r03_reset_tree.rst : clock tree after the reset and path fixes
.. ----------------------------------------------------------------------

=============================================
R03 Clock tree after the reset and path fixes
=============================================

1 Run
=====

Commit 82a8569, with the control and reference fetch edits then in the work
tree, was taken through ``make cts`` as in R02. Timing is at the slow corner,
with propagated clocks, derates, uncertainty and placement parasitics.

==========================  ============  ============
Figure                      R02           R03
==========================  ============  ============
Synthesized cells           108,304       108,892
Instances after the tree    126,432       128,404
Setup WNS, func (ps)        -86.0         -6.9
Setup TNS, func (ns)        -22.9         -0.014
Hold WNS, func (ps)         5.1           9.0
Setup WNS, shift (ps)       412.7         401.2
Hold WNS, shift (ps)        not recorded  20.0
SLVT share                  15.5%         16.2%
Utilization                 64%           64%
==========================  ============  ============

2 Diagnosis and fix
===================

Between the runs every core unit got a reset register of its own, fed from
the synchronizer, so no reset net spans the block. The extend engine's
forward loop now starts from registers only, since the reference half is
registered with its file word. The block buffer writes from registers. The
worst func path is now within 1% of the period, which is inside the 5% that
placement is held to. Synthesis's own estimate still shows the gear lookup
between lanes as its longest path.
