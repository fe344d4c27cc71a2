# ----------------------------------------------------------------------
# cts.tcl : clock trees, SRAM clock pins and timing repair
# ----------------------------------------------------------------------

source flow/tcl/setup.tcl
set_repair_effort $env(REPAIR_EFFORT)

load_stage 2_place
read_mode_constraints
apply_padding

# Trunk and leaf nets alike stay on M5 and M6, so no trunk wire can leave
# them; the leaf vias reach the register pins from there
set_routing_layers -signal $env(ROUTE_LAYER_MIN)-$env(ROUTE_LAYER_MAX) -clock [join $env(CTS_TRUNK_LAYERS) -]

# ======================================================================
# SRAM clock gates off the tree builder
# ======================================================================
# Each macro's clock pin is driven by a clock gate of its own. The builder
# would take each gate as a tree of one sink, clocked well before the
# registers that launch into the macro. Each gate's clock input is taken
# off here and hung on the register tree once it stands. The gate's root
# is the clock net behind it, through buffers and inverters.
set block [ord::get_db_block]
set macro_gates {}
foreach inst [insts_of_master fakeram_*] {
    set iterm [$inst findITerm clk]
    lassign [driver_of [$iterm getNet]] kind driver
    if {$kind ne "cell" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        error "cts: the clock pin of [$inst getName] is not driven by a clock gate"
    }
    set gate [$driver getInst]
    set gate_clock [$gate findITerm CLK]
    lappend macro_gates [list $iterm $gate [tree_root [$gate_clock getNet]]]
    $gate_clock disconnect
}

# ======================================================================
# Clock gates by location
# ======================================================================
source flow/tcl/gate_split.tcl

# ======================================================================
# Trees
# ======================================================================
build_clock_trees \
    -root_buf  $env(CTS_ROOT_BUFFER) \
    -buf_list  $env(CTS_BUFFER) \
    -max_skew  $env(CTS_MAX_SKEW)

# ======================================================================
# SRAM clock gates on the register tree
# ======================================================================
# Each macro's gate is clocked from the tree above the nearest register
# leaf of the same tree, at the level whose arrival with the gate and
# buffer delay comes nearest the registers' median, and drives a leaf
# buffer of the macro's own beside its clock pin. An ICGx1 alone
# would drive the 25 fF pin with too slow an edge. Gate and buffer take
# about twice a leaf buffer's delay, so they hang above the leaf, and the
# macro is clocked near the registers' latency without loading their
# leaf. The tree
# is known by its root net, so a leaf behind another clock gate never
# clocks a macro that the source clocks free, or the reverse.
set leaves {}
foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set registers 0
    foreach load [[$output getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "CLK" && [string match SDF* [[[$load getInst] getMaster] getName]]} {
            set registers 1
            break
        }
    }
    if {$registers} {
        lassign [$inst getLocation] x y
        lappend leaves [list $inst $x $y [tree_root [[$inst findITerm A] getNet]]]
    }
}

# The built tree is timed on placement estimates, for the choice of taps
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival_ps {pin} {
    return [expr {[get_property [get_pins $pin] arrival_max_rise] * [sta::unit_scale time] * 1e12}]
}

# Median rising arrival at the register clock pins of the clock that the
# root net carries
set median_arrivals [dict create]
proc median_register_arrival {root} {
    if {![dict exists $::median_arrivals $root]} {
        set clock [get_clocks -quiet $root]
        if {[llength $clock] != 1} {
            error "cts: no one clock named $root for the SRAM gates"
        }
        set arrivals {}
        foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
            set value [get_property $pin arrival_max_rise]
            if {$value ne "" && [string is double -strict $value] && abs($value) < 1e20} {
                lappend arrivals [expr {$value * [sta::unit_scale time] * 1e12}]
            }
        }
        if {[llength $arrivals] == 0} {
            error "cts: no register arrival of $root for the SRAM gates"
        }
        set arrivals [lsort -real $arrivals]
        dict set ::median_arrivals $root [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    }
    return [dict get $::median_arrivals $root]
}

set macro_index 0
foreach entry $macro_gates {
    lassign $entry iterm gate root
    set macro [$iterm getInst]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    # The register leaves of the same tree, nearest first
    set near_leaves {}
    foreach leaf $leaves {
        lassign $leaf inst leaf_x leaf_y leaf_root
        if {$leaf_root ne $root} {
            continue
        }
        lappend near_leaves [list [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}] $inst]
    }
    if {[llength $near_leaves] == 0} {
        error "cts: no leaf of $root for [$macro getName]"
    }
    set near_leaves [lrange [lsort -integer -index 0 $near_leaves] 0 [expr {$env(SRAM_TAP_LEAVES) - 1}]]
    set best [lindex $near_leaves 0 1]

    # The gate's tap is a net on a path from the root to one of those
    # leaves. The macro's arrival on a net is estimated from the net's load
    # nearest the macro's pin, with the wire from that load to the pin and
    # the gate and buffer delay; behind a tap buffer its delay is added. An
    # estimate within SRAM_TAP_WINDOW of the median register arrival of the
    # tree costs nothing, and each ps beyond it costs one; each um of wire
    # on the net itself beyond SRAM_STUB_MAX costs one, and a tap buffer
    # SRAM_TAP_BUFFER_COST and one for each um beyond SRAM_TAP_BUFFER_REACH.
    # The cheapest tap is taken, the nearest the median among equals. A
    # walk stops at an inverter, a gate or the root, so the gate keeps the
    # clock's polarity.
    set target [median_register_arrival $root]
    set tap_net ""
    set seen [dict create]
    foreach near_entry $near_leaves {
        set leaf [lindex $near_entry 1]
        set net [[$leaf findITerm A] getNet]
        set level 1
        while {![dict exists $seen [$net getName]]} {
            dict set seen [$net getName] 1
            set near ""
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                lassign [[$load getInst] getLocation] load_x load_y
                set distance [microns [expr {abs($load_x - $pin_x) + abs($load_y - $pin_y)}]]
                if {$near eq "" || $distance < $near_distance} {
                    set near $load
                    set near_distance $distance
                }
            }
            if {$near ne ""} {
                set near_at [arrival_ps "[[$near getInst] getName]/[[$near getMTerm] getName]"]
                set direct [expr {$near_at + $env(SRAM_STUB_DELAY) * $near_distance + $env(SRAM_BRANCH_DELAY)}]
                # The gate on the net itself, or behind a tap buffer
                set options [list [list 0 $direct [expr {max(0.0, $near_distance - $env(SRAM_STUB_MAX))}]]]
                if {$env(SRAM_TAP_BUFFER) ne ""} {
                    lappend options [list 1 [expr {$direct + $env(SRAM_TAP_BUFFER_DELAY)}] \
                        [expr {$env(SRAM_TAP_BUFFER_COST) + max(0.0, $near_distance - $env(SRAM_TAP_BUFFER_REACH))}]]
                }
                foreach option $options {
                    lassign $option buffered estimate penalty
                    set miss [expr {abs($estimate - $target)}]
                    set cost [expr {max(0.0, $miss - $env(SRAM_TAP_WINDOW)) + $penalty}]
                    if {$tap_net eq "" || $cost < $tap_cost || ($cost == $tap_cost && $miss < $tap_miss)} {
                        set tap_net $net
                        set tap_cost $cost
                        set tap_miss $miss
                        set tap_estimate $estimate
                        set tap_buffered $buffered
                        set tap_level $level
                        set tap_stub $near_distance
                        set tap_leaf $leaf
                        set tap_near [$near getInst]
                    }
                }
            }
            lassign [driver_of $net] kind driver
            if {$kind ne "cell" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
            incr level
        }
    }
    if {$tap_net eq ""} {
        set tap_net [[$best findITerm A] getNet]
        set tap_level 1
        set tap_stub -1
        set tap_estimate 0
        set tap_buffered 0
        set tap_leaf $best
        set tap_near $best
    }
    puts [format "cts: sram clock %s tap %s%s, %d levels above leaf %s, %.1f um from a load, estimate %.1f ps against the median %.1f ps" \
        [$macro getName] [$tap_net getName] [expr {$tap_buffered ? " behind a tap buffer" : ""}] $tap_level \
        [$tap_leaf getName] $tap_stub $tap_estimate $target]
    # With a tap buffer, the buffer stands beside the tap's load nearest
    # the pin and drives the wire to the gate, so that the tap net, a
    # trunk net, gains one pin and no long wire: long wires to the gates
    # on a trunk net put 870 registers below it 40 to 80 ps late (R22).
    if {$tap_buffered} {
        set tap_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $env(SRAM_TAP_BUFFER)] "clock_sram_tap_$macro_index"]
        set tap_output [odb::dbNet_create $block "clock_sram_tap_$macro_index"]
        $tap_output setSigType CLOCK
        [$tap_buffer findITerm A] connect $tap_net
        [$tap_buffer findITerm Y] connect $tap_output
        lassign [$tap_near getLocation] near_x near_y
        $tap_buffer setLocation [expr {$near_x + [[$tap_near getMaster] getWidth]}] $near_y
        $tap_buffer setPlacementStatus PLACED
        [$gate findITerm CLK] connect $tap_output
    } else {
        [$gate findITerm CLK] connect $tap_net
    }
    set gate_net [$iterm getNet]
    $gate_net setSigType CLOCK
    # The leaf buffer takes the nearest leaf's cell in the middle flavor,
    # so that the closing round can trim its branch either way
    regsub {_ASAP7_75t_[A-Z]+$} [[$best getMaster] getName] {} leaf_base
    set leaf_master [[ord::get_db] findMaster ${leaf_base}_ASAP7_75t_$env(SRAM_LEAF_FLAVOR)]
    if {$leaf_master eq "NULL"} {
        error "cts: no cell ${leaf_base}_ASAP7_75t_$env(SRAM_LEAF_FLAVOR)"
    }
    set buffer [odb::dbInst_create $block $leaf_master "clock_sram_buffer_$macro_index"]
    set leaf_net [odb::dbNet_create $block "clock_sram_leaf_$macro_index"]
    $leaf_net setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm Y] connect $leaf_net
    $iterm connect $leaf_net
    # Buffer beside the pin edge, just outside the macro's keep-out, and
    # the gate beside the buffer, away from the macro
    set macro_box [$macro getBBox]
    set offset [dbu [expr {$env(MACRO_HALO) + 0.5}]]
    set buffer_width [[$best getMaster] getWidth]
    set gate_width [[$gate getMaster] getWidth]
    if {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax])} {
        set buffer_x [expr {[$macro_box xMin] - $offset - $buffer_width}]
        set gate_x [expr {$buffer_x - $gate_width}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + $offset}]
        set gate_x [expr {$buffer_x + $buffer_width}]
    }
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    $gate setLocation $gate_x $pin_y
    $gate setPlacementStatus PLACED
    incr macro_index
}
puts "cts: $macro_index SRAM clock gates on the register tree, each with a leaf buffer of its own"
detailed_placement

# ======================================================================
# Chains by clock leaf
# ======================================================================
source flow/tcl/scan_order.tcl

# ======================================================================
# Repair with the tree
# ======================================================================
# Port budgets follow the tree, so the constraints are read again once it
# stands
set ::clock_tree_built 1
read_mode_constraints
set_propagated_clock [all_clocks]

estimate_parasitics -placement

# The gate copies load the enable nets and the scan enable tree
repair_scan_enable $env(SCAN_EN_SLEW_MARGIN)

repair_timing -setup -setup_margin $env(SETUP_MARGIN)
repair_timing -hold -hold_margin $env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
connect_supplies

# ======================================================================
# SRAM clock branches
# ======================================================================
# The latest rising arrival at the gate's clock input, the buffer's input
# and the macro's clock pin, with the gate's and the buffer's delay, in ps
set gate_delays {}
set buffer_delays {}
foreach entry $macro_gates {
    lassign $entry iterm gate root
    set macro [[$iterm getInst] getName]
    set buffer [[lindex [driver_of [$iterm getNet]] 1] getInst]
    set at_gate   [arrival_ps "[$gate getName]/CLK"]
    set at_buffer [arrival_ps "[$buffer getName]/A"]
    set at_macro  [arrival_ps "$macro/clk"]
    lappend gate_delays [expr {$at_buffer - $at_gate}]
    lappend buffer_delays [expr {$at_macro - $at_buffer}]
    puts [format "cts: sram clock %s gate %s buffer %s: %.1f ps at the gate, %.1f at the buffer, %.1f at the pin" \
        $macro [[$gate getMaster] getName] [[$buffer getMaster] getName] $at_gate $at_buffer $at_macro]
}
puts [format "cts: sram clock gate delay %.1f to %.1f ps, buffer delay %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$gate_delays] [tcl::mathfunc::max {*}$gate_delays] \
    [tcl::mathfunc::min {*}$buffer_delays] [tcl::mathfunc::max {*}$buffer_delays]]

# ======================================================================
# Report
# ======================================================================
source flow/tcl/report.tcl
report_clock_skew
report_clock_latency
report_stage 3_cts_func
save_stage 3_cts_func
