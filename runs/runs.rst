.. ----------------------------------------------------------------------
.. runs.rst : table of layout and synthesis runs
.. ----------------------------------------------------------------------

==========
Run table
==========

Each run that decided something is listed below, with its record. Slack is
at the slow corner in the ``func`` mode unless the record says otherwise.

===  ========  ==========  ========  ========  =========  ========  ===  =======  ===================
Run  Commit    Stage       WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC  Cells    Record
===  ========  ==========  ========  ========  =========  ========  ===  =======  ===================
R01  43b9148+  synthesis   -361      -1,146.5  n/a        n/a       n/a  145,136  r01_trial_synthesis
R02  1875aac   clock tree  -86       -22.9     5.1        n/a       n/a  126,432  r02_first_tree
R03  82a8569+  clock tree  -6.9      -0.014    9.0        n/a       n/a  128,404  r03_reset_tree
===  ========  ==========  ========  ========  =========  ========  ===  =======  ===================
