# ----------------------------------------------------------------------
# views_abstract.tcl : LEF abstract and netlist of the final block
# ----------------------------------------------------------------------

source flow/tcl/setup.tcl

load_stage 6_final

set block     [ord::get_db_block]
set tech      [[ord::get_db] getTech]
set units     [$block getDbUnitsPerMicron]
set die       [$block getDieArea]
set die_x0    [$die xMin]
set die_y0    [$die yMin]
set die_x1    [$die xMax]
set die_y1    [$die yMax]
set views_dir $env(VIEWS_DIR)

# The supply straps on this layer are the pins; layers above it carry
# nothing of the block
set supply_layer  M9
set digits        [expr {int(ceil(log10($units)))}]

proc um {value} {
    return [format %.${::digits}f [expr {double($value) / $::units}]]
}

proc rect_line {x0 y0 x1 y1} {
    return "        RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
}

# ======================================================================
# Clock ports
# ======================================================================
read_sdc $env(SDC_FUNC)
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# ======================================================================
# Signal pins
# ======================================================================
set pin_lines {}
set pin_count 0
set supply_nets {}
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    set bterm [$block findBTerm $name]
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_nets [$bterm getNet]
        continue
    }
    set use SIGNAL
    if {$name in $clock_ports} {
        set use CLOCK
    }
    lappend pin_lines "  PIN $name" "    DIRECTION [$bterm getIoType] ;" "    USE $use ;" "    PORT"
    set shapes 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            lappend pin_lines "      LAYER $layer ;" [rect_line [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lappend pin_boxes($layer) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            incr shapes
        }
    }
    if {$shapes == 0} {
        error "views_abstract: port $name has no pin shape"
    }
    lappend pin_lines "    END" "  END $name"
    incr pin_count
}

# ======================================================================
# Supply pins
# ======================================================================
# Each supply net's straps on the top layer, as placed by the grid
set supply_count 0
set strap_count 0
foreach net $supply_nets {
    set kind [$net getSigType]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $supply_layer} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {[llength $straps] == 0} {
        error "views_abstract: supply net [$net getName] has no $supply_layer strap"
    }
    set name [$net getName]
    lappend pin_lines "  PIN $name" "    DIRECTION INOUT ;" "    USE $kind ;" "    PORT" "      LAYER $supply_layer ;"
    foreach strap [lsort -integer -index 0 $straps] {
        lappend pin_lines [rect_line {*}$strap]
    }
    lappend pin_lines "    END" "  END $name"
    incr supply_count
    incr strap_count [llength $straps]
}

# ======================================================================
# Obstructions on layers without reserved tracks
# ======================================================================
# The whole outline, but for a strip along each edge that has pins on the
# layer. The strip is covered between the pins and left open for one
# pitch around each, so that the chip's wires reach the pins.
proc edge_of {box} {
    lassign $box x0 y0 x1 y1
    if {$x0 == $::die_x0} { return west }
    if {$x1 == $::die_x1} { return east }
    if {$y0 == $::die_y0} { return south }
    if {$y1 == $::die_y1} { return north }
    return ""
}

proc open_intervals {low high blocked} {
    set intervals {}
    set position $low
    foreach span [lsort -integer -index 0 $blocked] {
        lassign $span from to
        if {$from > $position} {
            lappend intervals [list $position [expr {min($from, $high)}]]
        }
        set position [expr {max($position, $to)}]
    }
    if {$position < $high} {
        lappend intervals [list $position $high]
    }
    return $intervals
}

proc outline_cover {layer} {
    set clearance [[$::tech findLayer $layer] getPitch]
    set inset [dict create west 0 east 0 south 0 north 0]
    set spans [dict create west {} east {} south {} north {}]
    set boxes {}
    if {[info exists ::pin_boxes($layer)]} {
        set boxes $::pin_boxes($layer)
    }
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set edge [edge_of $box]
        switch $edge {
            west  { set depth [expr {$x1 - $::die_x0}]; set span [list $y0 $y1] }
            east  { set depth [expr {$::die_x1 - $x0}]; set span [list $y0 $y1] }
            south { set depth [expr {$y1 - $::die_y0}]; set span [list $x0 $x1] }
            north { set depth [expr {$::die_y1 - $y0}]; set span [list $x0 $x1] }
            default { error "views_abstract: a $layer pin at [um $x0] [um $y0] is off the outline" }
        }
        dict set inset $edge [expr {max([dict get $inset $edge], $depth + $clearance)}]
        lassign $span from to
        dict lappend spans $edge [list [expr {$from - $clearance}] [expr {$to + $clearance}]]
    }

    set west  [expr {$::die_x0 + [dict get $inset west]}]
    set east  [expr {$::die_x1 - [dict get $inset east]}]
    set south [expr {$::die_y0 + [dict get $inset south]}]
    set north [expr {$::die_y1 - [dict get $inset north]}]
    set rects [list [list $west $south $east $north]]

    foreach edge {west east} {
        if {[dict get $inset $edge] == 0} { continue }
        set strip_x0 [expr {$edge eq "west" ? $::die_x0 : $east}]
        set strip_x1 [expr {$edge eq "west" ? $west : $::die_x1}]
        foreach interval [open_intervals $::die_y0 $::die_y1 [dict get $spans $edge]] {
            lappend rects [list $strip_x0 [lindex $interval 0] $strip_x1 [lindex $interval 1]]
        }
    }
    foreach edge {south north} {
        if {[dict get $inset $edge] == 0} { continue }
        set strip_y0 [expr {$edge eq "south" ? $::die_y0 : $north}]
        set strip_y1 [expr {$edge eq "south" ? $south : $::die_y1}]
        foreach interval [open_intervals $::die_x0 $::die_x1 [dict get $spans $edge]] {
            lappend rects [list [lindex $interval 0] $strip_y0 [lindex $interval 1] $strip_y1]
        }
    }
    return $rects
}

# ======================================================================
# Obstructions on layers with reserved tracks
# ======================================================================
# One minimum-width wire on each of the block's own tracks, across the
# whole outline. A merged cover would be a wide shape, which the spacing
# table of these layers keeps 72 nm from the chip's wires, more than the
# 32 nm that a reserved track leaves; single wires keep 32 nm.
proc track_cover {layer} {
    set tech_layer [$::tech findLayer $layer]
    set half  [expr {[$tech_layer getWidth] / 2}]
    set grid  [$::block findTrackGrid $tech_layer]
    set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
    if {$horizontal} {
        set tracks [lsort -integer -unique [$grid getGridY]]
    } else {
        set tracks [lsort -integer -unique [$grid getGridX]]
    }

    # Reserved tracks, from the blockages that the floorplan laid on them
    set reserved {}
    foreach obstruction [$::block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne $layer} { continue }
        if {$horizontal} {
            lappend reserved [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
            lappend reserved [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    if {[llength $reserved] == 0} {
        error "views_abstract: no reserved track blockage on $layer"
    }
    foreach position $reserved {
        if {[lsearch -sorted -integer $tracks $position] >= 0} {
            error "views_abstract: $layer track at [um $position] is also reserved"
        }
    }

    # Wider wires than the minimum would reach into the gap
    foreach rule [$::block getNonDefaultRules] {
        foreach layer_rule [$rule getLayerRules] {
            if {[[$layer_rule getLayer] getName] eq $layer && [$layer_rule getWidth] > 2 * $half} {
                error "views_abstract: rule [$rule getName] widens $layer wires"
            }
        }
    }

    # Supply shapes on the layer must lie on the block's tracks
    foreach net $::supply_nets {
        set net_name [$net getName]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} { continue }
                if {$horizontal} {
                    set low [$box yMin]; set high [$box yMax]
                } else {
                    set low [$box xMin]; set high [$box xMax]
                }
                set centre [expr {($low + $high) / 2}]
                if {$high - $low > 2 * $half || [lsearch -sorted -integer $tracks $centre] < 0} {
                    error "views_abstract: $net_name shape on $layer at [um $low] to [um $high] is off the block's tracks"
                }
            }
        }
    }

    if {[info exists ::pin_boxes($layer)]} {
        error "views_abstract: pins on $layer, whose tracks are partly the chip's"
    }

    set rects {}
    foreach track $tracks {
        if {$horizontal} {
            lappend rects [list $::die_x0 [expr {$track - $half}] $::die_x1 [expr {$track + $half}]]
        } else {
            lappend rects [list [expr {$track - $half}] $::die_y0 [expr {$track + $half}] $::die_y1]
        }
    }
    puts "views_abstract: $layer [llength $tracks] block tracks, [llength $reserved] reserved tracks left open"
    return $rects
}

# ======================================================================
# Obstructions by layer
# ======================================================================
set top_level [[$tech findLayer $supply_layer] getRoutingLevel]
set obstruction_lines {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $top_level} {
        continue
    }
    set name [$layer getName]
    if {$name in $env(RESERVED_LAYERS)} {
        set rects [track_cover $name]
    } else {
        set rects [outline_cover $name]
    }
    lappend obstruction_lines "    LAYER $name ;"
    foreach rect $rects {
        lappend obstruction_lines [rect_line {*}$rect]
    }
}

# ======================================================================
# LEF
# ======================================================================
set lef_file [file join $views_dir $design.lef]
set handle [open $lef_file w]
puts $handle "# ----------------------------------------------------------------------"
puts $handle "# $design.lef : abstract of the $design block"
puts $handle "# ----------------------------------------------------------------------"
puts $handle "# Generated by flow/tcl/views_abstract.tcl (make views) from the final"
puts $handle "# layout. Rebuild it with the layout rather than edit it."
puts $handle ""
puts $handle "VERSION 5.8 ;"
puts $handle "BUSBITCHARS \"\[\]\" ;"
puts $handle "DIVIDERCHAR \"/\" ;"
puts $handle ""
puts $handle "UNITS"
puts $handle "  DATABASE MICRONS $units ;"
puts $handle "END UNITS"
puts $handle ""
puts $handle "MACRO $design"
puts $handle "  CLASS BLOCK ;"
puts $handle "  ORIGIN 0 0 ;"
puts $handle "  FOREIGN $design 0 0 ;"
puts $handle "  SIZE [um [expr {$die_x1 - $die_x0}]] BY [um [expr {$die_y1 - $die_y0}]] ;"
puts $handle [join $pin_lines "\n"]
puts $handle "  OBS"
puts $handle [join $obstruction_lines "\n"]
puts $handle "  END"
puts $handle "END $design"
puts $handle ""
puts $handle "END LIBRARY"
close $handle
puts "views_abstract: $pin_count signal pins, $supply_count supply pins with $strap_count $supply_layer straps"
puts "views_abstract: size [um [expr {$die_x1 - $die_x0}]] x [um [expr {$die_y1 - $die_y0}]] um"

# ======================================================================
# Netlist
# ======================================================================
# Fill and tap cells carry no logic and are left out
write_verilog -remove_cells [concat $env(FILL_CELLS) $env(TAP_CELL)] [file join $views_dir $design.v]
