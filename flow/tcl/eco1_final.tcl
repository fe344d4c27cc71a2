# ----------------------------------------------------------------------
# eco1_final.tcl : final layout of the ECO and its outputs
# ----------------------------------------------------------------------

source flow/tcl/setup.tcl

load_stage $env(ECO_STAGE)

# ======================================================================
# Final layout
# ======================================================================
connect_supplies
check_placement -verbose

save_stage 6_final
file copy -force [stage_path 6_final def] [file join $build_dir final.def]
file copy -force [stage_path 6_final v]   [file join $build_dir final.v]

# ======================================================================
# Outputs
# ======================================================================
# The parasitics come first, since the constraints time the clock tree
# as they are read
read_extracted_parasitics [file join $build_dir final.spef]
set ::clock_tree_built 1
read_mode_constraints
set_propagated_clock [all_clocks]
write_sdc  [file join $build_dir final.sdc]
write_abstract_lef [file join $build_dir $design.lef]

source flow/tcl/report.tcl
report_stage 6_final
