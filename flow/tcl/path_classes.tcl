# ----------------------------------------------------------------------
# path_classes.tcl : slow-corner setup paths of a stage, for classing
# ----------------------------------------------------------------------

source flow/tcl/setup.tcl

set stage $env(TIME_STAGE)
load_stage $stage
if {$stage ni {1_floorplan 2_place}} {
    set ::clock_tree_built 1
}
read_mode_constraints $env(SDC_FUNC)
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}

# A routed stage is timed on its own extraction, written afresh
if {$stage in {4_route 5_eco 5_eco_2 5_eco_3 5_eco_4 6_final}} {
    read_extracted_parasitics [stage_path paths_$stage spef]
} else {
    estimate_parasitics -placement
}

puts [format "paths %s: setup WNS %.1f ps, TNS %.1f ps" $stage \
          [sta::worst_slack -max] [sta::total_negative_slack -max]]

# One path to each endpoint within the band, worst first
report_checks -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max $env(PATH_SLACK_MAX) -format json \
    > [stage_path paths_$stage json]
