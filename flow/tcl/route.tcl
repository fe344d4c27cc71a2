# ----------------------------------------------------------------------
# route.tcl : global route, repair, antennas and detailed route
# ----------------------------------------------------------------------

source flow/tcl/setup.tcl

load_stage 3_cts
set ::clock_tree_built 1
read_mode_constraints
set_propagated_clock [all_clocks]
apply_padding

set_routing_layers -signal $env(ROUTE_LAYER_MIN)-$env(ROUTE_LAYER_MAX) -clock [join $env(CTS_TRUNK_LAYERS) -]

# ======================================================================
# Global route and repair
# ======================================================================
global_route \
    -congestion_report_file [stage_path 4_route congestion.rpt] \
    -verbose

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $env(SETUP_MARGIN)
repair_timing -hold -hold_margin $env(HOLD_MARGIN)
detailed_placement
global_route -start_incremental
global_route -end_incremental

# ======================================================================
# Antennas and detailed route
# ======================================================================
repair_antennas
detailed_route \
    -bottom_routing_layer $env(ROUTE_LAYER_MIN) \
    -top_routing_layer    $env(ROUTE_LAYER_MAX) \
    -output_drc           [stage_path 4_route drc.rpt]

# The first route leaves a few markers in the crowded pair channels
set markers [mend_route_markers]
puts "route: $markers markers left"
check_antennas
connect_supplies

save_stage 4_route

# ======================================================================
# Report
# ======================================================================
# Extraction drops the router's patches, so it comes after the save
read_extracted_parasitics [stage_path 4_route spef]
source flow/tcl/report.tcl
report_stage 4_route
