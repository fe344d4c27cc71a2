# ----------------------------------------------------------------------
# eco2.tcl : second repair round on the routed layout
# ----------------------------------------------------------------------

# The first round routes the nets that it changed again, and the markers
# that this leaves are mended with detours: on c785862 one such net took
# 29.6 fF and a slew of 388 ps, and setup fell from +9.9 ps on the round's
# estimate to -46.4 ps extracted. The second round repairs from the first
# round's extracted layout, and changes far fewer nets.
set eco_input  5_eco
set eco_output 5_eco_2
source flow/tcl/eco.tcl
