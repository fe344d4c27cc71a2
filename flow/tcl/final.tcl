# ----------------------------------------------------------------------
# final.tcl : final layout and the hand-off views
# ----------------------------------------------------------------------

source flow/tcl/setup.tcl

load_stage 5_eco_4

# ======================================================================
# Final layout
# ======================================================================
# The repair round has filled the rows and joined the supplies, which is
# checked here once more
connect_supplies
check_placement -verbose

save_stage 6_final
file copy -force [stage_path 6_final def] [file join $build_dir final.def]
file copy -force [stage_path 6_final v]   [file join $build_dir final.v]

# ======================================================================
# Hand-off views
# ======================================================================
# The parasitics come first, since the constraints time the clock tree
# as they are read. Read before them, they timed the tree without wires,
# and the stage read -10.5 ps against the repair round's +10.9 ps (959fc79).
read_extracted_parasitics [file join $build_dir final.spef]
set ::clock_tree_built 1
read_mode_constraints
set_propagated_clock [all_clocks]
write_sdc  [file join $build_dir final.sdc]
write_abstract_lef [file join $build_dir $design.lef]

source flow/tcl/report.tcl
report_stage 6_final
