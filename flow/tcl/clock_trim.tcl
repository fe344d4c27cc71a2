# ----------------------------------------------------------------------
# clock_trim.tcl : SRAM clock branches trimmed on the extracted layout
# ----------------------------------------------------------------------

# The clock tree stage hangs each macro's gate on the register tree by
# estimates. On the extracted layout of R27 one macro's clock pin came
# 15.6 ps before the earliest register and set the skew over all sinks
# (62.2 ps against 60 ps), while the registers alone spread over 46.6 ps.
# A macro whose pin arrives more than SRAM_TRIM_SKEW before the latest
# register of its clock gets a slower threshold flavor of its leaf buffer,
# and one more than SRAM_TRIM_LATE after it a faster one: the first flavor
# of SRAM_TRIM_FLAVORS (fastest first) on that side of the buffer's own
# that brings the pin inside the window, or the last one tried. The kit's
# flavors of a cell have the same outline and pin shapes and differ only
# in their threshold layer, so the swap moves no wire and the nets stay
# routed.

proc trim_ps {value} {
    return [expr {$value * [sta::unit_scale time] * 1e12}]
}

proc trim_arrival {pin} {
    return [trim_ps [get_property [get_pins $pin] arrival_max_rise]]
}

proc trim_sram_branches {} {
    set block [ord::get_db_block]

    # Each macro's clock pin and the leaf buffer that drives it
    set macro_pins [dict create]
    foreach inst [insts_of_master fakeram_*] {
        set iterm [$inst findITerm clk]
        lassign [driver_of [$iterm getNet]] kind driver
        if {$kind ne "cell" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            error "clock_trim: the clock pin of [$inst getName] is not driven by a leaf buffer"
        }
        # Keyed by the timer's name, which carries no escapes
        dict set macro_pins [get_full_name [get_pins "[$inst getName]/clk"]] [$driver getInst]
    }

    # The latest register arrival of each clock, the macros left out
    set latest [dict create]
    set clock_of [dict create]
    foreach clock [all_clocks] {
        set name [get_full_name $clock]
        foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
            set pin_name [get_full_name $pin]
            if {[dict exists $macro_pins $pin_name]} {
                dict set clock_of $pin_name $name
                continue
            }
            set value [get_property $pin arrival_max_rise]
            if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e20} {
                continue
            }
            set value [trim_ps $value]
            if {![dict exists $latest $name] || $value > [dict get $latest $name]} {
                dict set latest $name $value
            }
        }
    }

    set trimmed 0
    dict for {pin buffer} $macro_pins {
        if {![dict exists $clock_of $pin] || ![dict exists $latest [dict get $clock_of $pin]]} {
            error "clock_trim: no register arrival for the clock of $pin"
        }
        set register_latest [dict get $latest [dict get $clock_of $pin]]
        set low  [expr {$register_latest - $::env(SRAM_TRIM_SKEW)}]
        set high [expr {$register_latest + $::env(SRAM_TRIM_LATE)}]
        set before [trim_arrival $pin]
        if {$before >= $low && $before <= $high} {
            continue
        }
        set master [$buffer getMaster]
        set original [$master getName]
        regsub {_ASAP7_75t_([A-Z]+)$} $original {} base
        regexp {_ASAP7_75t_([A-Z]+)$} $original -> own_flavor
        set own_index [lsearch -exact $::env(SRAM_TRIM_FLAVORS) $own_flavor]
        if {$own_index < 0} {
            error "clock_trim: $original is of no flavor in SRAM_TRIM_FLAVORS"
        }
        # Slower flavors for an early pin, faster ones for a late pin
        if {$before < $low} {
            set flavors [lrange $::env(SRAM_TRIM_FLAVORS) [expr {$own_index + 1}] end]
        } else {
            set flavors [lreverse [lrange $::env(SRAM_TRIM_FLAVORS) 0 [expr {$own_index - 1}]]]
        }
        if {[llength $flavors] == 0} {
            puts [format "clock_trim: %s %s %s has no flavor on that side, %.1f ps, window %.1f to %.1f ps" \
                $pin [$buffer getName] $original $before $low $high]
            continue
        }
        foreach flavor $flavors {
            set candidate [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavor]
            if {$candidate eq "NULL"} {
                error "clock_trim: no cell ${base}_ASAP7_75t_$flavor"
            }
            if {[$candidate getWidth] != [$master getWidth] || [$candidate getHeight] != [$master getHeight]} {
                error "clock_trim: ${base}_ASAP7_75t_$flavor differs in outline from $original"
            }
            $buffer swapMaster $candidate
            set after [trim_arrival $pin]
            if {$after >= $low && $after <= $high} {
                break
            }
        }
        puts [format "clock_trim: %s %s %s to %s, %.1f ps to %.1f ps, window %.1f to %.1f ps" \
            $pin [$buffer getName] $original [[$buffer getMaster] getName] $before [trim_arrival $pin] $low $high]
        incr trimmed
    }
    puts "clock_trim: $trimmed of [dict size $macro_pins] SRAM leaf buffers trimmed"
    return $trimmed
}

# The register branches are trimmed the same way. After the setup repairs
# the register arrivals of R33 spread over 63.5 ps, above the limit of
# 60 ps, with 11 registers behind two gates late and a few dozen behind
# gates of the FSE tables early. A cell that drives register clock pins
# gets a faster flavor where one of its registers arrives more than
# REGISTER_TRIM_SPREAD after the earliest register of its clock, and a
# slower one where one arrives more than that before the latest; late
# branches go first.
proc flavor_step {inst direction} {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $name -> base flavor]} {
        return 0
    }
    set index [lsearch -exact $::env(SRAM_TRIM_FLAVORS) $flavor]
    if {$index < 0} {
        return 0
    }
    set index [expr {$index + $direction}]
    if {$index < 0 || $index >= [llength $::env(SRAM_TRIM_FLAVORS)]} {
        return 0
    }
    set candidate [[ord::get_db] findMaster ${base}_ASAP7_75t_[lindex $::env(SRAM_TRIM_FLAVORS) $index]]
    if {$candidate eq "NULL" || [$candidate getWidth] != [$master getWidth]
        || [$candidate getHeight] != [$master getHeight]} {
        return 0
    }
    $inst swapMaster $candidate
    return 1
}

proc register_branches {clock} {
    set branches [dict create]
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set value [get_property $pin arrival_max_rise]
        if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e20} {
            continue
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {[llength $driver] != 1} {
            continue
        }
        set cell [get_full_name [get_cells -of_objects $driver]]
        set value [trim_ps $value]
        if {![dict exists $branches $cell]} {
            dict set branches $cell [list $value $value]
        }
        lassign [dict get $branches $cell] low high
        dict set branches $cell [list [expr {min($low, $value)}] [expr {max($high, $value)}]]
    }
    return $branches
}

proc trim_register_branches {clock_name} {
    set block [ord::get_db_block]
    set clock [get_clocks $clock_name]
    set spread $::env(REGISTER_TRIM_SPREAD)
    set trimmed 0
    foreach direction {-1 1} {
        set branches [register_branches $clock]
        set earliest 1e30
        set latest -1e30
        dict for {cell range} $branches {
            lassign $range low high
            set earliest [expr {min($earliest, $low)}]
            set latest [expr {max($latest, $high)}]
        }
        puts [format "clock_trim: %s registers from %.1f to %.1f ps" $clock_name $earliest $latest]
        dict for {cell range} $branches {
            lassign $range low high
            if {$direction < 0 && $high <= $earliest + $spread} {
                continue
            }
            if {$direction > 0 && $low >= $latest - $spread} {
                continue
            }
            set inst [$block findInst $cell]
            if {$inst eq "NULL"} {
                error "clock_trim: no instance $cell"
            }
            set original [[$inst getMaster] getName]
            if {[flavor_step $inst $direction]} {
                puts [format "clock_trim: %s %s to %s, registers %.1f to %.1f ps" \
                    $cell $original [[$inst getMaster] getName] $low $high]
                incr trimmed
            }
        }
    }
    set branches [register_branches $clock]
    set earliest 1e30
    set latest -1e30
    dict for {cell range} $branches {
        lassign $range low high
        set earliest [expr {min($earliest, $low)}]
        set latest [expr {max($latest, $high)}]
    }
    puts [format "clock_trim: %d register branch cells trimmed, %s registers from %.1f to %.1f ps" \
        $trimmed $clock_name $earliest $latest]
    return $trimmed
}
