# ----------------------------------------------------------------------
# pins.tcl : ports by interface and edge
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]

proc ports_matching {patterns} {
    set found {}
    foreach bterm [$::block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend found [$bterm getName]
                break
            }
        }
    }
    return $found
}

# ======================================================================
# Clock root
# ======================================================================
# clk_core enters at the middle of the south edge, the root of its tree
place_pin -pin_name clk_core -layer $env(PIN_LAYER_NORTH_SOUTH) \
    -location [list [expr {$die_x1 / 2}] 0] -force_to_die_boundary

# ======================================================================
# Interfaces
# ======================================================================
# Input stream on the west edge, beside the input strip
set_io_pin_constraint -pin_names [ports_matching s_axis_*] -region left:*

# Output stream on the east edge, above the sequence column
set east_low [expr {$core_y0 + 2 * $seq_height + $channel}]
set_io_pin_constraint -pin_names [ports_matching m_axis_*] \
    -region right:[format %.2f $east_low]-[format %.2f [expr {$die_y1 - $channel}]]

# Reference port, its clock and reset on the north edge over the core strip
set core_strip_x0 [expr {$block_group_x + $group_width}]
set core_strip_x1 $table_group_x
set_io_pin_constraint -pin_names [ports_matching {m_axi_* clk_fab rst_fab_n}] \
    -region top:[format %.2f $core_strip_x0]-[format %.2f $core_strip_x1]

# Core reset and scan on the south edge
set_io_pin_constraint -pin_names [ports_matching {rst_core_n scan_*}] -region bottom:*

place_pins \
    -hor_layers $env(PIN_LAYER_EAST_WEST) \
    -ver_layers $env(PIN_LAYER_NORTH_SOUTH) \
    -corner_avoidance $channel
