# ----------------------------------------------------------------------
# clock_tree.tcl : clock arrivals and tree slews of one corner and mode
# ----------------------------------------------------------------------

# ======================================================================
# Views of the corner
# ======================================================================
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $env(CHECK_LIBS) $env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
read_def $env(CHECK_DEF)

# ======================================================================
# Mode and parasitics
# ======================================================================
read_sdc $env(CHECK_SDC)
set_propagated_clock [all_clocks]

# The insertion and skew targets are nominal figures of the tree, so the
# mode's variation derates are taken off for this measurement
unset_timing_derate

if {$env(CHECK_SPEF) ne ""} {
    read_spef $env(CHECK_SPEF)
    set parasitics spef
} else {
    # The flow's stages estimate with the routing layers in force, and the
    # clock layers' values then replace any set_wire_rc -clock. A DEF
    # carries no routing layers, so the flow's are set again here.
    if {$env(CHECK_SIGNAL_LAYERS) eq "" || $env(CHECK_CLOCK_LAYERS) eq ""} {
        error "clock_tree: estimates need the flow's signal and clock routing layers"
    }
    source $env(RC_SCRIPT)
    set_routing_layers -signal $env(CHECK_SIGNAL_LAYERS) -clock $env(CHECK_CLOCK_LAYERS)
    estimate_parasitics -placement
    set parasitics placement
}

# ======================================================================
# Tree pins
# ======================================================================
# Traced from the port through buffers, inverters and clock gates down
# to the clock pins of registers and macros
proc tree_pins {port} {
    set found   {}
    set pending [list [get_nets -of_objects [get_ports $port]]]
    set seen    [dict create]
    while {[llength $pending] > 0} {
        set net     [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach pin [get_pins -of_objects $net] {
            lappend found $pin
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set cell     [get_cells -of_objects $pin]
            set lib_cell [get_lib_cells -quiet -of_objects $cell]
            if {$lib_cell eq ""} {
                error "clock_tree: [get_full_name $cell] has no Liberty cell"
            }
            if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]
                && ![get_property $lib_cell is_clock_gate]} {
                continue
            }
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend found $output
                # An open output, as on a dummy load of the tree, has no net
                set next [get_nets -quiet -of_objects $output]
                if {[catch {get_full_name $next} next_name]} {
                    continue
                }
                if {![dict exists $seen $next_name]} {
                    dict set seen $next_name 1
                    lappend pending $next
                }
            }
        }
    }
    return $found
}

proc known {value} {
    return [expr {$value ne "" && [string is double -strict $value] && abs($value) < 1e20}]
}

# ======================================================================
# Arrivals at the sinks
# ======================================================================
set clock    $env(CHECK_CLOCK)
set sinks    [all_registers -clock $clock -clock_pins -edge_triggered]
set latest   -1e30
set earliest 1e30
set late_pin  ""
set early_pin ""
set missing  0
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![known $arrival]} {
        incr missing
        continue
    }
    if {$arrival > $latest} {
        set latest   $arrival
        set late_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
        set earliest  $arrival
        set early_pin [get_full_name $pin]
    }
}

# ======================================================================
# Slew at every tree pin of every clock
# ======================================================================
# The limit comes in ps and is compared in the session's time unit
set slew_limit $env(CHECK_SLEW_LIMIT)
if {$slew_limit ne ""} {
    set slew_limit [expr {$slew_limit * 1e-12 / [sta::unit_scale time]}]
}
set slew_worst -1e30
set slew_pin   ""
set slew_over  0
set tree_count 0
foreach port $env(CHECK_CLOCK_PORTS) {
    foreach pin [tree_pins $port] {
        incr tree_count
        set slew [get_property $pin slew_max]
        if {![known $slew]} {
            continue
        }
        if {$slew > $slew_worst} {
            set slew_worst $slew
            set slew_pin   [get_full_name $pin]
        }
        if {$slew_limit ne "" && $slew > $slew_limit} {
            incr slew_over
        }
    }
}

# ======================================================================
# Figures
# ======================================================================
set result [open $env(CHECK_RESULT) w]
puts $result "time_unit   [sta::unit_scale time]"
puts $result "parasitics  $parasitics"
puts $result "sinks       [llength $sinks]"
puts $result "unclocked   $missing"
puts $result "latest      $latest $late_pin"
puts $result "earliest    $earliest $early_pin"
puts $result "tree_pins   $tree_count"
puts $result "slew_worst  $slew_worst $slew_pin"
puts $result "slew_over   $slew_over"
close $result
