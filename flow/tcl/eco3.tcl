# ----------------------------------------------------------------------
# eco3.tcl : slew repair round on the routed layout
# ----------------------------------------------------------------------

# The second round's routes can leave a net over the slew limit that its
# repair saw within it: in R24 the scan enable leaf net scan_en_leaf_405,
# a BUFx4 on 72 fF with 20 enable buffers of the tree builder's gate
# copies, had 436 ps of slew at the slow corner against 320 ps, and 29
# pins were over. This round repairs slew and capacitance alone, with no
# timing repair, and routes again only the nets that it changes. It also
# moves a gate with a late enable below its branch buffer, so that the
# closing round trims the branches as they then stand: in R47, where the
# closing round made that move after its trim, the gate's flops came
# 40 ps later and one output port register broke the port skew limit.
set eco_input      5_eco_2
set eco_output     5_eco_3
set eco_slew_only  1
set eco_gate_swap  1
source flow/tcl/eco.tcl
