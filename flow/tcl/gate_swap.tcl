# ----------------------------------------------------------------------
# gate_swap.tcl : late clock gates moved below their branch buffer
# ----------------------------------------------------------------------

# The tree builder hangs a gate copy whose flops spread wide one buffer
# level early, with a buffer between the gate and its flops, and the
# gate's enable loses that buffer's delay. On R43's layout four copies of
# the output port's head gate missed setup at their enables, on the path
# from m_axis_tready, by up to 4.2 ps. A gate whose enable has less setup
# slack than the margin and whose output drives one buffer alone trades
# places with that buffer: the buffer takes the gate's clock net, and the
# gate drives the buffer's loads as GATE_SWAP_CELL in the buffer's flavor.
# The enable gains the buffer's delay, and the flops come later by what
# the gate takes over the buffer on their branch, about 20 ps in R49.

proc swap_ps {value} {
    return [expr {$value * [sta::unit_scale time] * 1e12}]
}

proc swap_late_gates {margin_ps} {
    set db [ord::get_db]
    set swapped 0
    foreach gate [insts_of_master ICG*] {
        set enable [get_pins "[$gate getName]/ENA"]
        set slack [get_property $enable slack_max]
        if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e20} {
            continue
        }
        set slack [swap_ps $slack]
        if {$slack >= $margin_ps} {
            continue
        }

        # The gate's output must reach one buffer and nothing else
        set output [$gate findITerm GCLK]
        set middle [$output getNet]
        if {$middle eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [$middle getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || [llength [$middle getBTerms]] != 0} {
            continue
        }
        set buffer [[lindex $loads 0] getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} {
            continue
        }

        # Rewire: clock net, buffer, gate, flops
        set clock_in   [$gate findITerm CLK]
        set buffer_in  [$buffer findITerm A]
        set buffer_out [$buffer findITerm Y]
        set upper      [$clock_in getNet]
        set lower      [$buffer_out getNet]
        foreach iterm [list $clock_in $output $buffer_in $buffer_out] {
            $iterm disconnect
        }
        $buffer_in connect $upper
        $buffer_out connect $middle
        $clock_in connect $middle
        $output connect $lower

        # The gate goes beside its flops, where the buffer stood
        set gate_place   [$gate getLocation]
        set buffer_place [$buffer getLocation]
        $gate setLocation {*}$buffer_place
        $buffer setLocation {*}$gate_place

        set original [[$gate getMaster] getName]
        regexp {_ASAP7_75t_([A-Z]+)$} [[$buffer getMaster] getName] -> flavor
        set master [$db findMaster "$::env(GATE_SWAP_CELL)_ASAP7_75t_$flavor"]
        if {$master eq "NULL"} {
            error "gate_swap: no cell $::env(GATE_SWAP_CELL) in flavor $flavor"
        }
        $gate swapMaster $master
        puts [format "gate_swap: %s (%s to %s) below %s, enable slack %.1f ps" \
            [$gate getName] $original [$master getName] [$buffer getName] $slack]
        incr swapped
    }
    puts "gate_swap: $swapped clock gates moved below their buffer"
    return $swapped
}
