# ----------------------------------------------------------------------
# setup.tcl : kit views, stage files and shared procedures
# ----------------------------------------------------------------------

set build_dir $env(BUILD_DIR)
set design    $env(DESIGN_TOP)

# Steps that only the router offers
source tools/route_markers.tcl
source tools/layout_steps.tcl

# ======================================================================
# Kit views
# ======================================================================
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}

# The slow corner unless a views session names another
set corner slow
if {[info exists env(VIEW_CORNER)]} {
    set corner $env(VIEW_CORNER)
}

proc corner_libraries {name} {
    set cells [dict get [dict create \
        slow    $::env(LIB_FILES_SLOW) \
        typical $::env(LIB_FILES_TYPICAL) \
        fast    $::env(LIB_FILES_FAST)] $name]
    return [concat $cells $::env(MACRO_LIB_FILES)]
}

# A session that sets scene_corners before this file reads every corner
# named there, and its scenes pick their libraries by file
set session_corners [list $corner]
if {[info exists scene_corners]} {
    set session_corners $scene_corners
}
set session_libs {}
foreach name $session_corners {
    foreach lib [corner_libraries $name] {
        if {$lib ni $session_libs} {
            lappend session_libs $lib
        }
    }
}
foreach lib $session_libs {
    read_liberty $lib
}

# ======================================================================
# Stage files
# ======================================================================
proc stage_path {stage suffix} {
    return [file join $::build_dir $stage.$suffix]
}

proc load_stage {stage} {
    read_db [stage_path $stage odb]
}

# The database is for the later stages, the DEF for the open tools and
# the sign-off checks, which cannot read the database, and the netlist
# for the equivalence check
proc save_stage {stage} {
    write_db      [stage_path $stage odb]
    write_def     [stage_path $stage def]
    write_verilog [stage_path $stage v]
}

proc read_mode_constraints {{sdc_file ""}} {
    if {$sdc_file eq ""} {
        set sdc_file $::env(SDC_FUNC)
    }
    read_sdc $sdc_file
    # Once set_routing_layers names the clock layers, the estimates take
    # those layers' values, and set_wire_rc -clock changes neither them nor
    # the tree
    source $::env(RC_SCRIPT)
}

# ======================================================================
# Padding
# ======================================================================
# One site each side of scan flops, clock gates and cells with five or
# more signal pins, for pin access. The placers keep it only for the
# session, so every stage that legalizes sets it again.
proc signal_pin_count {master} {
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
            incr count
        }
    }
    return $count
}

proc padded_masters {} {
    set padded {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] ne "CORE"} {
                continue
            }
            set name [$master getName]
            if {[string match SDF* $name] || [string match ICG* $name]
                || [signal_pin_count $master] >= $::env(PAD_PIN_COUNT)} {
                lappend padded $name
            }
        }
    }
    return $padded
}

proc apply_padding {} {
    set sites $::env(PAD_SITES)
    set_placement_padding -masters [padded_masters] -left $sites -right $sites
}

# ======================================================================
# Scenes
# ======================================================================
# One scene for each mode and corner of scene_corners, each with a mode
# of its own, so that the constraints place the port delays at that
# corner's mean clock arrival, as sign-off does in a session a corner.
# Parasitics that the constraints should see are read in between, with
# the wire values set here for estimates.
proc define_mode_scenes {modes} {
    set scenes {}
    foreach mode $modes {
        foreach name $::scene_corners {
            set scene ${mode}_$name
            set_mode $scene
            define_scene $scene -mode $scene -liberty [corner_libraries $name]
            lappend scenes $scene
        }
    }
    source $::env(RC_SCRIPT)
    return $scenes
}

proc read_scene_constraints {modes} {
    set files [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]
    foreach mode $modes {
        foreach name $::scene_corners {
            set_mode ${mode}_$name
            read_sdc [dict get $files $mode]
            if {[info exists ::clock_tree_built]} {
                set_propagated_clock [all_clocks]
            }
        }
    }
}

# ======================================================================
# Extraction
# ======================================================================
# The kit has one set of extraction rules. The parasitics reach the timer
# through a SPEF file, read once for each scene that a session names.
proc read_extracted_parasitics {spef_file {scenes {}}} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef_file
    if {$scenes eq {}} {
        read_spef $spef_file
        return
    }
    foreach scene $scenes {
        read_spef -corner $scene $spef_file
    }
}

# ======================================================================
# Supplies
# ======================================================================
# Cells that a stage adds, such as tree, repair and fill cells, come
# without supply nets, so each such stage joins them before it saves
proc connect_supplies {} {
    global_connect
    set supply_pins [dict create]
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {![dict exists $supply_pins $master_name]} {
            set names {}
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND}} {
                    lappend names [$mterm getName]
                }
            }
            dict set supply_pins $master_name $names
        }
        foreach pin [dict get $supply_pins $master_name] {
            if {[[$inst findITerm $pin] getNet] eq "NULL"} {
                incr open
            }
        }
    }
    if {$open} {
        error "setup: $open supply pins on no net"
    }
}

# ======================================================================
# Queries
# ======================================================================
proc insts_of_master {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ======================================================================
# Scan twins
# ======================================================================
# DFFHQN and DFFLQN have the same pins as SDFH and SDFL but for SE and
# SI, and the same output polarity
proc scan_twin {name} {
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavor]} {
        return SDFHx${drive}_ASAP7_75t_$flavor
    }
    if {[regexp {^DFFLQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavor]} {
        return SDFLx${drive}_ASAP7_75t_$flavor
    }
    return ""
}

proc find_site {name} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $name]
        if {$site ne "NULL"} {
            return $site
        }
    }
    error "setup: no site $name"
}

# ======================================================================
# Clock tracing
# ======================================================================
# A clock pin is traced back through buffers, inverters and clock gates
# to its port
proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list cell $iterm]
        }
    }
    return [list none ""]
}

proc clock_port_of_net {net} {
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
        return $driver
    }
    if {$kind eq "none"} {
        return ""
    }
    return [clock_port $driver]
}

proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        lassign [driver_of $net] kind driver
        if {$kind eq "port"} {
            return $driver
        }
        if {$kind eq "none"} {
            return ""
        }
        set inst [$driver getInst]
        set input ""
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
                set input $candidate
            }
        }
        if {$input eq ""} {
            return ""
        }
        set iterm $input
    }
    return ""
}


# The net at the top of a buffer tree: the first net upward whose driver
# is a port or a cell other than a buffer or an inverter, such as a gate
proc tree_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [driver_of $net] kind driver
        if {$kind ne "cell"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            return [$net getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return [$net getName]
        }
        set net [$input getNet]
    }
    return [$net getName]
}

# ======================================================================
# Repeater trees
# ======================================================================
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

# The scan enable is under case analysis in every scene, so the timer
# sees no slew on its tree. For its repair the enable is left free and
# its kept cells may change, and both are restored after it. The margin,
# in percent of the slew limit, applies to every net of the repair.
proc repair_scan_enable {slew_margin} {
    set scenes [expr {[info exists ::scene_names] ? $::scene_names : {}}]
    set cells [repeaters_below [[[ord::get_db_block] findBTerm scan_en] getNet]]
    foreach inst $cells {
        $inst setDoNotTouch 0
    }
    foreach scene $scenes {
        set_mode $scene
        unset_case_analysis [get_ports scan_en]
    }
    if {$scenes eq {}} {
        unset_case_analysis [get_ports scan_en]
    }
    repair_design_all_ports -slew_margin $slew_margin
    foreach scene $scenes {
        set_mode $scene
        set_case_analysis [expr {[string match shift_* $scene] ? 1 : 0}] [get_ports scan_en]
    }
    if {$scenes eq {}} {
        set_case_analysis 0 [get_ports scan_en]
    }
    keep_port_cells
}

proc repeater_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The repeaters of the tree below a net, traced through buffers and
# inverters only
proc repeaters_below {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![is_repeater $inst] || $inst in $found} {
                continue
            }
            lappend found $inst
            set output [repeater_output $inst]
            if {$output ne "" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    return $found
}

# ======================================================================
# Cells that later repairs keep
# ======================================================================
# The buffer at each port that switches, and the scan enable tree. The
# enable is under case analysis in both modes, so its nets are constant
# to the timer, and a repair that sees no slew there would size the tree
# down; logic rebuilding would otherwise take a port buffer into a gate.
proc keep_port_cells {} {
    set block [ord::get_db_block]
    set kept 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match clk_* $name]} {
            continue
        }
        if {$name eq "scan_en"} {
            set cells [repeaters_below $net]
        } else {
            set cells {}
            foreach iterm [$net getITerms] {
                if {[is_repeater [$iterm getInst]]} {
                    lappend cells [$iterm getInst]
                }
            }
        }
        foreach inst $cells {
            $inst setDoNotTouch 1
            incr kept
        }
    }
    puts "setup: $kept port and scan enable cells kept from later repairs"
}

# ======================================================================
# Clock trunks
# ======================================================================
# A trunk net drives at least one buffer or inverter of a clock tree, from
# the clock port to the inputs of the last buffer level. Trunk nets keep
# to the trunk layers, and only their ways into pins leave them.
proc clock_trunk_nets {} {
    set block [ord::get_db_block]
    set trunk {}
    foreach port {clk_core clk_fab} {
        set pending [list [[$block findBTerm $port] getNet]]
        set seen [dict create]
        while {[llength $pending] > 0} {
            set net [lindex $pending end]
            set pending [lrange $pending 0 end-1]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![is_repeater $inst]} {
                    continue
                }
                set output [repeater_output $inst]
                if {$output eq "" || [$output getNet] eq "NULL"} {
                    continue
                }
                set next [$output getNet]
                # A buffer whose output drives nothing is a dummy load
                if {[llength [$next getITerms]] < 2} {
                    continue
                }
                dict set seen [$net getName] 1
                if {![dict exists $seen [$next getName]]} {
                    lappend pending $next
                }
            }
        }
        lappend trunk {*}[dict keys $seen]
    }
    return [lsort -unique $trunk]
}

proc keep_trunks_on_layers {} {
    set names [clock_trunk_nets]
    keep_nets_on_layers [join $::env(CTS_TRUNK_LAYERS) -] [get_nets $names]
    puts "setup: [llength $names] clock trunk nets on [join $::env(CTS_TRUNK_LAYERS) { and }]"
}
