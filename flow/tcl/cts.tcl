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
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3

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
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
}

# ======================================================================
# Trees
# ======================================================================
clock_tree_synthesis \
    -root_buf  $env(CTS_ROOT_BUFFER) \
    -buf_list  $env(CTS_BUFFER) \
    -max_skew  $env(CTS_MAX_SKEW)

# ======================================================================
# SRAM clock pins on the register tree
# ======================================================================
# Each macro takes the leaf net whose driver stands nearest its clock pin,
# among the leaves that register clock pins of the same port hang on
set leaves {}
foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set net [$output getNet]
    set registers 0
    foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq "CLK" && [string match SDF* [[[$load getInst] getMaster] getName]]} {
            set registers 1
            break
        }
    }
    if {$registers} {
        lassign [$inst getLocation] x y
        lappend leaves [list $net $x $y [clock_port [$inst findITerm A]]]
    }
}

foreach entry $macro_clocks {
    lassign $entry iterm old_net
    set port [clock_port_of_net $old_net]
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y leaf_port
        if {$leaf_port ne $port} {
            continue
        }
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no leaf of $port for [[$iterm getInst] getName]"
    }
    $iterm connect $best
}
puts "cts: [llength $macro_clocks] SRAM clock pins on register leaves"

# ======================================================================
# Repair with the tree
# ======================================================================
# Port budgets follow the tree, so the constraints are read again once it
# stands
set ::clock_tree_built 1
read_mode_constraints
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup -setup_margin $env(SETUP_MARGIN)
repair_timing -hold -hold_margin $env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# ======================================================================
# Report
# ======================================================================
source flow/tcl/report.tcl
report_clock_skew
report_clock_latency
report_stage 3_cts
save_stage 3_cts
