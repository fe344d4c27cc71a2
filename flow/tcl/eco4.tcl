# ----------------------------------------------------------------------
# eco4.tcl : closing round on the routed layout
# ----------------------------------------------------------------------

# Each round routes again the nets that it changes and is judged only by
# the next one's extraction. In R27 the slew round's route of one new net
# made a 393 um detour, and its load had 530 ps of slew at sign-off; and
# one macro clock pin came 15.6 ps before the earliest register, for
# 62.2 ps of skew over all sinks. This round reads the slew round's
# extracted layout, trims late and early register and SRAM branches
# (flow/tcl/clock_trim.tcl), repairs the hold slack that a trim takes,
# and repairs slew and
# capacitance to the slew round's limit, routing again only the nets
# that it changes.
set eco_input      5_eco_3
set eco_output     5_eco_4
set eco_slew_only  1
set eco_clock_trim 1
source flow/tcl/eco.tcl
