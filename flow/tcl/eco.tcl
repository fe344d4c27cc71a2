# ----------------------------------------------------------------------
# eco.tcl : timing repair round on the final layout
# ----------------------------------------------------------------------

source flow/tcl/setup.tcl

load_stage 5_final
set ::clock_tree_built 1
read_mode_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $env(ROUTE_LAYER_MIN)-$env(ROUTE_LAYER_MAX) -clock [join $env(CTS_TRUNK_LAYERS) -]
apply_padding

# ======================================================================
# Extracted timing
# ======================================================================
set_extraction_rules_file $env(RCX_RULES)
extract_parasitics -for_timing

# ======================================================================
# Repair
# ======================================================================
# Cells that stay are locked, so that only new and resized cells move in
# the legalization
remove_fillers
global_route -start_incremental
set unchanged {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend unchanged $inst
    }
}
repair_timing -setup -setup_margin $env(SETUP_MARGIN)
repair_timing -hold -hold_margin $env(HOLD_MARGIN)
foreach inst $unchanged {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental

# ======================================================================
# Route again
# ======================================================================
detailed_route \
    -bottom_routing_layer $env(ROUTE_LAYER_MIN) \
    -top_routing_layer    $env(ROUTE_LAYER_MAX) \
    -output_drc           [stage_path 6_eco drc.rpt]
filler_placement $env(FILL_CELLS)
global_connect

source flow/tcl/report.tcl
report_stage 6_eco
save_stage 6_eco
