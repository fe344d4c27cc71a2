# ----------------------------------------------------------------------
# clock_trim.tcl : SRAM clock branches trimmed on the extracted layout
# ----------------------------------------------------------------------

# The clock tree stage hangs each macro's gate on the register tree by
# estimates. On the extracted layout of R27 one macro's clock pin came
# 15.6 ps before the earliest register and set the skew over all sinks
# (62.2 ps against 60 ps), while the registers alone spread over 46.6 ps.
# A macro whose pin arrives more than SRAM_TRIM_SKEW before the latest
# register of its clock gets a slower threshold flavor of its leaf
# buffer, the first of SRAM_TRIM_FLAVORS that brings the pin within that
# bound, or the last. The kit's flavors of a cell have the same outline
# and pin shapes and differ only in their threshold layer, so the swap
# moves no wire and the nets stay routed.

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
        set bound [expr {[dict get $latest [dict get $clock_of $pin]] - $::env(SRAM_TRIM_SKEW)}]
        set before [trim_arrival $pin]
        if {$before >= $bound} {
            continue
        }
        set master [$buffer getMaster]
        set original [$master getName]
        regsub {_ASAP7_75t_[A-Z]+$} $original {} base
        foreach flavor $::env(SRAM_TRIM_FLAVORS) {
            set candidate [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavor]
            if {$candidate eq "NULL"} {
                error "clock_trim: no cell ${base}_ASAP7_75t_$flavor"
            }
            if {[$candidate getWidth] != [$master getWidth] || [$candidate getHeight] != [$master getHeight]} {
                error "clock_trim: ${base}_ASAP7_75t_$flavor differs in outline from $original"
            }
            $buffer swapMaster $candidate
            if {[trim_arrival $pin] >= $bound} {
                break
            }
        }
        puts [format "clock_trim: %s %s %s to %s, %.1f ps to %.1f ps, bound %.1f ps" \
            $pin [$buffer getName] $original [[$buffer getMaster] getName] $before [trim_arrival $pin] $bound]
        incr trimmed
    }
    puts "clock_trim: $trimmed of [dict size $macro_pins] SRAM leaf buffers trimmed"
    return $trimmed
}
