# ----------------------------------------------------------------------
# hold_shift.tcl : hold repair of the scan shift paths
# ----------------------------------------------------------------------

# A chain link runs from one flop's output straight to the next one's
# scan input, so it misses hold in shift mode only. The buffers that this
# session adds stand on those links alone, after the functional repair.
source flow/tcl/setup.tcl

set input_stage  $env(HOLD_INPUT)
set output_stage $env(HOLD_OUTPUT)

load_stage $input_stage
set ::clock_tree_built 1
read_mode_constraints $env(SDC_SHIFT)
set_propagated_clock [all_clocks]
apply_padding

estimate_parasitics -placement
repair_timing -hold -hold_margin $env(SHIFT_HOLD_MARGIN)
detailed_placement
check_placement -verbose
connect_supplies

source flow/tcl/report.tcl
report_stage $output_stage
save_stage $output_stage
