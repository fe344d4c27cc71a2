# ----------------------------------------------------------------------
# place.tcl : global placement, scan stitch, repair and legalization
# ----------------------------------------------------------------------

source flow/tcl/setup.tcl

load_stage 1_floorplan
read_mode_constraints
set_routing_layers -signal $env(ROUTE_LAYER_MIN)-$env(ROUTE_LAYER_MAX) -clock $env(ROUTE_CLOCK_MIN)-$env(ROUTE_LAYER_MAX)
apply_padding

# ======================================================================
# First placement and scan chains
# ======================================================================
global_placement -density $env(PLACE_DENSITY) -skip_io -routability_driven
source flow/tcl/scan_stitch.tcl

# ======================================================================
# Placement with the chains
# ======================================================================
global_placement -density $env(PLACE_DENSITY) -incremental -routability_driven

# ======================================================================
# Port buffers and electrical repair
# ======================================================================
# A buffer on each port that switches; clock ports get the tree's root
buffer_ports -buffer_cell $env(PORT_BUFFER)
estimate_parasitics -placement
# The scan enable port is under case analysis, and its tree is repaired
# for slew and load all the same
repair_design_all_ports
detailed_placement
keep_port_cells
check_placement -verbose
connect_supplies

# ======================================================================
# Report
# ======================================================================
source flow/tcl/report.tcl
report_stage 2_place
save_stage 2_place
