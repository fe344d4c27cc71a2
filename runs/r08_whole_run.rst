.. ----------------------------------------------------------------------
.. r08_whole_run.rst : second repair round and the recorded whole run
.. ----------------------------------------------------------------------

================================================
R08 Second repair round and the recorded run
================================================

1 Runs
======

R08a
  Commit 7c66935 (the first form of the chain order, a routed repair that
  aims 10 ps past setup and times the scan enable tree for its slew, and a
  second repair round) was taken from the routing of R07 to GDS. The first
  round ended at -46.4 ps: its detailed route left 20 markers, and their
  mending took one net to 29.6 fF and a slew of 388 ps. The second round
  ended at +10.3 ps (flow), and sign-off gave +14.9 ps of setup, +8.1 ps of
  hold and one pin over the slew limit (335 ps). A whole sign-off run on
  this layout was stopped when its equivalence check failed: 68 registers,
  all but two of scanner lane 7, had next states that differ from the
  synthesized netlist. The first form of the chain order moves the first
  cell on the old last flop's way to scan_out to the new last flop, and
  where that cell also drives logic, the logic then reads another flop.

R08
  Commit 65c9ce2, whose flow keeps each chain's last flop last and calls
  the router's own steps through ``tools/layout_steps.tcl``, was taken from
  the synthesized netlist to GDS in a clean work tree (``make gds``, eight
  threads). Its floorplan and placement DEFs were byte for byte those of
  R06b. The flow of the commit of the run, fb6c607, is the same (no file
  under ``flow/``, ``tools/`` or the Makefile differs), and ``make gds``
  there redid only the GDS merge. The whole sign-off run was made on it from
  that commit (``-j 8 --record``, beside a CI run for part of it).

2 Flow figures of R08
=====================

======================================  ===========
Figure                                  R08
======================================  ===========
Chain links between clock leaves        2,818 of 27,199
Setup WNS at global route, repaired     -10.1 ps
Setup WNS after detailed route          -202.3 ps
Hold WNS after detailed route, fast     +4.4 ps
Setup WNS after the first round         -6.5 ps
Setup WNS after the second round        -5.7 ps (TNS -16.7 ps)
Hold WNS after the second round, fast   +5.9 ps
Router markers                          0
Hold cells at the end                   7,164
Cells and macros                        44,590 um2, 61.4% of 72,611 um2
======================================  ===========

3 Sign-off
==========

The run read ``signoff/pending`` as committed in fb6c607, before its own
results were known, so some rows did not match them; the list committed
after the run matches them. Checks and their verdicts:

==============  =======  ============================================================
Check           Verdict  Figure or first item
==============  =======  ============================================================
lock            pass     the locked limits equal the project's copy
size, design    pass
bench           pass     16 items; unmatched block 2,048 cycles
coverage        pass
mutants         pass
gatesim         pass     the runs on the synthesized and the final netlist
equiv, rtl      pass     the final netlist equals the synthesized one
structure       pass     12 constant outputs, each listed
crossings       pass
placement       pass
macros, grid    pass
lvs             pass
drc             fail     3 of V0.M1.AUX.3 (unlisted); 598 of M4.S.2 under the tool row
corners         pass
parasitics      pass
slack           fail     only the stale setup row: setup +2.4 ps, hold +5.7 ps
electrical      open     1 pin over the slew limit, 336 ps, listed
power           pass     198.48 mW
ir              fail     only the stale drop row: VDD 1.78%, VSS 1.81%
clocks          fail     port skew: 3 of 763 port registers over 35.7 ps, 58.1 ps
sdc             pass
constrained     pass
exceptions      pass
routing         pass
goals           pass     unmatched block 2,048 cycles, match block 1,110
record          n/a      the first row: 15 figures written to runs/signoff.csv
==============  =======  ============================================================


4 Open
======

The V0.M1.AUX.3 markers, the port register skew of one extend engine's
reference registers behind a copied clock gate, the slew pin on the scan
enable tree, and the project's skew figure (95.9 ps) stand in
``signoff/pending``. The M4.S.2 row is a ``tool:`` row, and the project's M4
end spacing check stands in. The port skew and V0 failures were not known
before the run and were not in the list it read.
