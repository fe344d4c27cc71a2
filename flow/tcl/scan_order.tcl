# ----------------------------------------------------------------------
# scan_order.tcl : chain order by clock leaf, once the tree stands
# ----------------------------------------------------------------------

# A chain link runs from one flop's QN straight to the next one's scan
# input, so it meets hold only where the two flops are clocked alike.
# Stitched by location alone, most links join flops of different clock
# leaves, and hold repair padded over 13,000 of them (R06). Each chain
# keeps its flops, its ports and its last flop, and is walked again leaf
# by leaf: the leaves in bands of 10 um by their centres, the flops of a
# leaf in bands too, so that only the links between two leaves cross the
# tree.

set block [ord::get_db_block]

proc order_flop_x {inst} { lindex [$inst getLocation] 0 }
proc order_flop_y {inst} { lindex [$inst getLocation] 1 }

# Items {name x y} in bands of 10 um that turn at every band
proc banded {items} {
    set band [dbu 10.0]
    set keyed {}
    foreach item $items {
        lassign $item name x y
        set row [expr {int($y) / $band}]
        if {$row % 2} {
            set x [expr {-$x}]
        }
        lappend keyed [list $row $x $name]
    }
    return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

proc is_scan_input {iterm} {
    return [expr {[[$iterm getMTerm] getName] eq "SI"
                  && [string match SDF* [[[$iterm getInst] getMaster] getName]]}]
}

# The scan inputs that a net reaches, through port and repair buffers
proc scan_inputs_below {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_scan_input $iterm]} {
                lappend found $iterm
            } elseif {[is_repeater $inst]} {
                set output [repeater_output $inst]
                if {$output ne "" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}

proc trace_chain {index} {
    set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while {[llength $flops] <= 100000} {
        set inputs [scan_inputs_below $net]
        if {[llength $inputs] == 0} {
            break
        }
        if {[llength $inputs] > 1} {
            error "scan_order: [$net getName] reaches [llength $inputs] scan inputs"
        }
        set inst [[lindex $inputs 0] getInst]
        if {$inst in $flops} {
            error "scan_order: chain $index loops at [$inst getName]"
        }
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    return $flops
}

# The chain's last flop stays last, so the way from it to scan_out, whose
# first cells may also drive logic, is left as it is
proc leaf_order {flops} {
    set tail [lindex $flops end]
    array set members {}
    foreach inst [lrange $flops 0 end-1] {
        lappend members([[[$inst findITerm CLK] getNet] getName]) $inst
    }
    set centres {}
    foreach leaf [array names members] {
        set sum_x 0
        set sum_y 0
        foreach inst $members($leaf) {
            incr sum_x [order_flop_x $inst]
            incr sum_y [order_flop_y $inst]
        }
        set count [llength $members($leaf)]
        lappend centres [list $leaf [expr {double($sum_x) / $count}] [expr {double($sum_y) / $count}]]
    }
    set order {}
    foreach leaf [banded $centres] {
        set items [lmap inst $members($leaf) {list $inst [order_flop_x $inst] [order_flop_y $inst]}]
        lappend order {*}[banded $items]
    }
    lappend order $tail
    set leaves [lsort -unique [lmap inst $flops {[[$inst findITerm CLK] getNet] getName}]]
    return [list [llength $leaves] $order]
}

proc crossings_of {order} {
    set count 0
    set previous ""
    foreach inst $order {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} {
            incr count
        }
        set previous $leaf
    }
    return $count
}

set chain_count [expr {$env(SCAN_CHAINS_CORE) + $env(SCAN_CHAINS_FAB)}]
set links_before 0
set links_after 0
set old_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [trace_chain $chain]
    if {[llength $flops] == 0} {
        error "scan_order: chain $chain reaches no flop"
    }
    set head_net [[[lindex $flops 0] findITerm SI] getNet]
    lassign [leaf_order $flops] leaves order
    incr links_before [crossings_of $flops]
    incr links_after [crossings_of $order]

    foreach inst $flops {
        set iterm [$inst findITerm SI]
        lappend old_nets [$iterm getNet]
        $iterm disconnect
    }
    set from_net $head_net
    foreach inst $order {
        [$inst findITerm SI] connect $from_net
        set from_net [[$inst findITerm QN] getNet]
    }

    if {[trace_chain $chain] ne $order} {
        error "scan_order: chain $chain does not trace as stitched"
    }
    puts "scan_order: chain $chain of [llength $order] flops on $leaves clock leaves"
}

# Buffers that fed only a scan input before the new order drive nothing
proc idle_driver {net} {
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
        return ""
    }
    set iterm [lindex [$net getITerms] 0]
    if {![$iterm isOutputSignal] || ![is_repeater [$iterm getInst]]} {
        return ""
    }
    return [$iterm getInst]
}

set removed 0
foreach net [lsort -unique $old_nets] {
    while {[set inst [idle_driver $net]] ne ""} {
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        if {$input eq "NULL"} {
            break
        }
        set net $input
    }
}
puts "scan_order: links between clock leaves $links_before before, $links_after after; $removed idle buffers removed"
