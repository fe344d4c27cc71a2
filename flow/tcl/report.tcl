# ----------------------------------------------------------------------
# report.tcl : stage figures at the slow corner
# ----------------------------------------------------------------------

# Share of SLVT cells among the standard cells, against the limit
proc slvt_share {} {
    set total 0
    set slvt  0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} {
            continue
        }
        incr total
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    return [expr {$total ? double($slvt) / $total : 0.0}]
}

proc report_stage {stage} {
    set setup_wns [sta::worst_slack -max]
    set setup_tns [sta::total_negative_slack -max]
    set hold_wns  [sta::worst_slack -min]
    set share     [slvt_share]
    set file [open [stage_path $stage figures] w]
    puts $file "stage      $stage"
    puts $file [format "setup_wns  %.1f" $setup_wns]
    puts $file [format "setup_tns  %.1f" $setup_tns]
    puts $file [format "hold_wns   %.1f" $hold_wns]
    puts $file [format "slvt_share %.3f" $share]
    puts $file "instances  [llength [[ord::get_db_block] getInsts]]"
    close $file
    puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, SLVT %.1f%%" \
              $stage $setup_wns $setup_tns $hold_wns [expr {100 * $share}]]
    report_design_area
    if {$share > $::env(SLVT_SHARE_MAX)} {
        puts "report: SLVT share [format %.3f $share] is over $::env(SLVT_SHARE_MAX)"
    }
}

# Setup and hold of each named scene, for sessions with several
proc report_scenes {stage scenes} {
    set file [open [stage_path $stage scenes] w]
    foreach name $scenes {
        set scene [sta::find_scene $name]
        set values {}
        foreach min_max {max min} {
            lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
            lappend values [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
        }
        set line [format "%-6s %-12s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %9.1f ps" \
                      $stage $name {*}$values]
        puts $file $line
        puts "scene: $line"
    }
    close $file
}
