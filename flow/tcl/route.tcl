# ----------------------------------------------------------------------
# route.tcl : global route, repair, antennas and detailed route
# ----------------------------------------------------------------------

# Both modes at the slow and the fast corner, each in a scene of its own,
# so that the setup repair at global route keeps the hold cells that the
# fast corner and the shift mode need, and the hold repair sees them all
set scene_corners {slow fast}
source flow/tcl/setup.tcl
source flow/tcl/report.tcl
set_repair_effort $env(REPAIR_EFFORT)

load_stage 3_cts
set ::clock_tree_built 1
apply_padding

# The constraints come before global route, which takes the clock nets
# from them
set scene_names [define_mode_scenes {func shift}]
estimate_parasitics -placement
read_scene_constraints {func shift}

set_routing_layers -signal $env(ROUTE_LAYER_MIN)-$env(ROUTE_LAYER_MAX) -clock [join $env(CTS_TRUNK_LAYERS) -]
keep_trunks_on_layers

# ======================================================================
# Global route and repair
# ======================================================================
global_route \
    -congestion_report_file [stage_path 4_route congestion.rpt] \
    -verbose

estimate_parasitics -global_routing
report_scenes 4_route_global $scene_names

# Hold comes first: a setup repair that costs hold slack where hold
# already fails is taken back whole, as it was here with the fast corner's
# chain links missing by up to 24 ps. The second hold repair mends what
# the setup repair cost.
repair_timing -hold -hold_margin $env(HOLD_MARGIN)
repair_timing -setup -setup_margin $env(SETUP_MARGIN)
repair_timing -hold -hold_margin $env(HOLD_MARGIN)
report_scenes 4_route_repaired $scene_names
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
read_extracted_parasitics [stage_path 4_route spef] $scene_names
report_scenes 4_route $scene_names
report_stage 4_route
