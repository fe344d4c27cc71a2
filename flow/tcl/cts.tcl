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
# SRAM clock pins off the tree builder
# ======================================================================
# The builder would put the 18 macros on a tree of their own, clocked well
# before the registers that launch into them. Their pins are taken off
# here and hung on the register tree once it stands.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [insts_of_master fakeram_*] {
    set iterm [$inst findITerm clk]
    lappend macro_clocks [list $iterm [tree_root [$iterm getNet]]]
    $iterm disconnect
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
# SRAM clock pins on the register tree
# ======================================================================
# Each macro gets a leaf buffer of its own beside its clock pin, driven by
# the net that feeds the nearest register leaf of the same tree, so the
# macro is clocked at the registers' latency without loading their leaf.
# The tree is known by its root net, so a leaf behind a clock gate never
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
foreach entry $macro_clocks {
    lassign $entry iterm root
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
    set buffer [odb::dbInst_create $block [$best getMaster] "clock_sram_buffer_$macro_index"]
    set leaf_net [odb::dbNet_create $block "clock_sram_leaf_$macro_index"]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $leaf_net
    $iterm connect $leaf_net
    # Beside the pin edge, just outside the macro's keep-out
    set macro_box [$macro getBBox]
    set offset [dbu [expr {$env(MACRO_HALO) + 0.5}]]
    if {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax])} {
        set buffer_x [expr {[$macro_box xMin] - $offset - [[$best getMaster] getWidth]}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + $offset}]
    }
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    incr macro_index
}
puts "cts: $macro_index SRAM clock pins on leaf buffers of their own"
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
# Report
# ======================================================================
source flow/tcl/report.tcl
report_clock_skew
report_clock_latency
report_stage 3_cts_func
save_stage 3_cts_func
