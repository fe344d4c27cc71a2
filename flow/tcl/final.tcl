# ----------------------------------------------------------------------
# final.tcl : fill, final layout and the hand-off views
# ----------------------------------------------------------------------

source flow/tcl/setup.tcl

load_stage 4_route
set ::clock_tree_built 1
read_mode_constraints
set_propagated_clock [all_clocks]

# ======================================================================
# Fill
# ======================================================================
filler_placement $env(FILL_CELLS)
global_connect
check_placement -verbose

# ======================================================================
# Final layout
# ======================================================================
save_stage 5_final
file copy -force [stage_path 5_final def] [file join $build_dir final.def]
file copy -force [stage_path 5_final v]   [file join $build_dir final.v]

# ======================================================================
# Hand-off views
# ======================================================================
set_extraction_rules_file $env(RCX_RULES)
extract_parasitics -for_timing
write_spef [file join $build_dir final.spef]
write_sdc  [file join $build_dir final.sdc]
write_abstract_lef [file join $build_dir $design.lef]

source flow/tcl/report.tcl
report_stage 5_final
