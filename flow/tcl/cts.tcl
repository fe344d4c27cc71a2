# ----------------------------------------------------------------------
# cts.tcl : clock trees, SRAM clock pins and timing repair
# ----------------------------------------------------------------------

source flow/tcl/setup.tcl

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
# leaf of the same tree, SRAM_GATE_LEVEL buffer levels up, and drives a
# leaf buffer of the macro's own beside its clock pin. An ICGx1 alone
# would drive the 25 fF pin with too slow an edge. Gate and buffer take
# the place of a leaf buffer and the buffer above it, so the macro is
# clocked near the registers' latency without loading their leaf. The tree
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

set macro_index 0
foreach entry $macro_gates {
    lassign $entry iterm gate root
    set macro [$iterm getInst]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    foreach leaf $leaves {
        lassign $leaf inst leaf_x leaf_y leaf_root
        if {$leaf_root ne $root} {
            continue
        }
        set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no leaf of $root for [$macro getName]"
    }
    # Gate on the net SRAM_GATE_LEVEL buffer levels above the leaf, buffer
    # between gate and pin. The walk stops at an inverter, a gate or the
    # root, so the gate keeps the clock's polarity.
    set tap_net [[$best findITerm A] getNet]
    for {set level 1} {$level < $env(SRAM_GATE_LEVEL)} {incr level} {
        lassign [driver_of $tap_net] kind driver
        if {$kind ne "cell" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set tap_net [[[$driver getInst] findITerm A] getNet]
    }
    [$gate findITerm CLK] connect $tap_net
    set gate_net [$iterm getNet]
    $gate_net setSigType CLOCK
    set buffer [odb::dbInst_create $block [$best getMaster] "clock_sram_buffer_$macro_index"]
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
proc arrival_ps {pin} {
    return [expr {[get_property [get_pins $pin] arrival_max_rise] * [sta::unit_scale time] * 1e12}]
}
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
