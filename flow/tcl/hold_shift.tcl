# ----------------------------------------------------------------------
# hold_shift.tcl : hold repair of both modes at both corners
# ----------------------------------------------------------------------

# A chain link runs from one flop's output straight to the next one's
# scan input, so it misses hold in shift mode only, and the SRAM inputs
# need most of their hold at the fast corner. The buffers that this
# session adds come after the functional repair at the slow corner, and
# before routing, where they cost the router least.
set scene_corners {slow fast}
source flow/tcl/setup.tcl
source flow/tcl/report.tcl

set input_stage  $env(HOLD_INPUT)
set output_stage $env(HOLD_OUTPUT)

load_stage $input_stage
set ::clock_tree_built 1
apply_padding

set scene_names [define_mode_scenes {func shift}]
estimate_parasitics -placement
read_scene_constraints {func shift}
report_scenes ${output_stage}_before $scene_names

repair_timing -hold -hold_margin $env(SHIFT_HOLD_MARGIN)
detailed_placement
check_placement -verbose
connect_supplies

report_scenes $output_stage $scene_names
report_stage $output_stage
save_stage $output_stage
