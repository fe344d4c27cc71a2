# ----------------------------------------------------------------------
# time_mode.tcl : slow-corner timing of a saved stage in one mode
# ----------------------------------------------------------------------

source flow/tcl/setup.tcl

set stage $env(TIME_STAGE)
set mode  $env(TIME_MODE)

load_stage $stage
if {$stage ni {1_floorplan 2_place}} {
    set ::clock_tree_built 1
}
read_mode_constraints [dict get [dict create func $env(SDC_FUNC) shift $env(SDC_SHIFT)] $mode]
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
# Routed stages are timed on extracted wires, the others on estimates
if {$stage in {4_route 5_eco 5_eco_2 5_eco_3 5_eco_4 6_final}} {
    read_extracted_parasitics [stage_path timing_${stage}_$mode spef]
} else {
    estimate_parasitics -placement
}

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]
puts [format "timing %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
          $stage $mode $setup_wns $setup_tns $hold_wns $hold_tns]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -digits 1
