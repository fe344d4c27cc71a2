.. ----------------------------------------------------------------------
.. r01_trial_synthesis.rst : first full synthesis and the lane count
.. ----------------------------------------------------------------------

==============================================
R01 First full synthesis and the lane count
==============================================

1 Run
=====

The first synthesis of the complete RTL was run at the slow corner with the
flow's synthesis script, once for each of three lane counts. The sources were
those of commit 43b9148 with the unit edits then in the work tree, so the run
cannot be repeated exactly. The figures are synthesis's own estimate, with
ideal clocks and wire loads by fan-out, before any repair.

======  =========  ==========  ===================  ===================
LANES   Cells      Registers   Worst slack (ps)     Total negative (ns)
======  =========  ==========  ===================  ===================
4       107,523    25,943      -434                 not recorded
6       129,539    30,744      -272                 not recorded
8       145,136    35,460      -361                 -1,146.5
======  =========  ==========  ===================  ===================

2 Diagnosis
===========

The block came out at 145,000 cells at eight lanes, against the plan's
80,000. A synthesis that kept the units apart gave the share of each. The
four extend engines took 40,300 cells, the three FSE tables 26,600, the eight
gear lanes 21,000, the scanner 13,000 and the match selector 10,100. The
lanes scale with ``LANES``, but the engines, the FSE builder and the selector
hold most of the excess.

Four lanes would place nearest 80,000 cells among the legal values, but they
scan four bytes a cycle, so an unmatched 16 KiB block would take over 4,096
cycles against the specification's 2,100. The lane count therefore stays at
eight, and the excess is taken out of the units that exceed their estimates.

3 Fix
=====

The extend engine went to a four-beat reference buffer and compares words as
they return (7,400 cells an engine from 10,500). The match selector's queue
went to four entries. The FSE builder is being rebuilt around shared
arithmetic, one symbol a cycle. The figures after these changes are in the
next record.
