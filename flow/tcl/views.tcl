# ----------------------------------------------------------------------
# views.tcl : timing model of the final block at one corner
# ----------------------------------------------------------------------

# One corner a session: with several loaded, the fast model would take
# the slow clock-to-output and hide hold misses at the top
source flow/tcl/setup.tcl

load_stage 6_final
set ::clock_tree_built 1

# The model is written from the constraints without the outside driver,
# which would otherwise count into every arc from a port
set source_handle [open $env(SDC_FUNC) r]
set view_sdc [file join $build_dir views_$corner.sdc]
set view_handle [open $view_sdc w]
foreach line [split [read $source_handle] "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $view_handle $line
    }
}
close $source_handle
close $view_handle

read_sdc $view_sdc
source $env(RC_SCRIPT)
set_propagated_clock [all_clocks]

read_extracted_parasitics [stage_path views_$corner spef]
write_timing_model [file join $build_dir ${design}_$corner.lib]
