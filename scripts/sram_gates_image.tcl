# ----------------------------------------------------------------------
# sram_gates_image.tcl : SRAM clock gates and leaf buffers
# ----------------------------------------------------------------------
# Two pictures come from one session. The first spans the die, so every
# macro shows with its own gate and buffer. Standard cells are hidden,
# and since a cell is then a few pixels wide and one row tall, each gate
# and buffer also gets a letter in its highlight color. The second is a
# zoom on a group of macros whose clock pins face each other across a
# channel (IMAGE_ZOOM_MACROS, instance names without their escapes, or
# the start of them). It shows the standard cells, so the gates and
# buffers stand at full cell size among their neighbours, with the nets
# from gate to buffer and from buffer to the macro's clock pin.

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $env(IMAGE_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc output_driver {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1} {
        error "net [$net getName] has [llength $drivers] cell drivers"
    }
    return [lindex $drivers 0]
}

proc box_um {box} {
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($::units)}}]
}

proc center_um {box} {
    lassign [box_um $box] x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# A letter beside a cell, on the side away from its partner, so the
# gate's and the buffer's letters never cover each other
proc side_label {inst partner text color} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lassign [center_um [$inst getBBox]] x y
    lassign [center_um [$partner getBBox]] partner_x partner_y
    set gap 0.3
    if {abs($x - $partner_x) >= abs($y - $partner_y)} {
        if {$x < $partner_x} {
            gui::add_label [expr {$x0 - $gap}] $y $text "right center" $color $::label_size
        } else {
            gui::add_label [expr {$x1 + $gap}] $y $text "left center" $color $::label_size
        }
    } elseif {$y < $partner_y} {
        gui::add_label $x [expr {$y0 - $gap}] $text "top center" $color $::label_size
    } else {
        gui::add_label $x [expr {$y1 + $gap}] $text "bottom center" $color $::label_size
    }
}

proc hide_options {controls} {
    set options {}
    foreach control $controls {
        lappend options -display_option [list $control false]
    }
    return $options
}

# The viewer stays open on an error, so every error ends the session
if {[catch {
    # ==================================================================
    # Macro, leaf buffer and gate by connection
    # ==================================================================
    # Highlight groups 0 and 3 draw in green and magenta
    set gate_group   0
    set gate_color   "#00ff00"
    set buffer_group 3
    set buffer_color "#ff00ff"
    set label_size   12

    set zoom_boxes {}
    set zoom_found 0
    set found 0
    foreach macro [$block getInsts] {
        if {![string match fakeram_* [[$macro getMaster] getName]]} {
            continue
        }
        set clock_pin [$macro findITerm clk]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            error "no clock net on [$macro getName]"
        }
        set pin_net [$clock_pin getNet]
        set buffer  [[output_driver $pin_net] getInst]

        set inputs {}
        foreach iterm [$buffer getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            error "[$buffer getName] driving [$macro getName] has [llength $inputs] inputs"
        }
        set gate_net [[lindex $inputs 0] getNet]
        set gate [[output_driver $gate_net] getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            error "[$macro getName]: [$buffer getName] is driven by [$gate getName] ([[$gate getMaster] getName]), not a clock gate"
        }

        gui::highlight_inst [$gate getName] $gate_group
        gui::highlight_inst [$buffer getName] $buffer_group
        gui::highlight_net [$gate_net getName] $gate_group
        gui::highlight_net [$pin_net getName] $buffer_group
        side_label $gate $buffer G $gate_color
        side_label $buffer $gate B $buffer_color

        lassign [center_um [$gate getBBox]] gate_x gate_y
        lassign [center_um [$buffer getBBox]] buffer_x buffer_y
        lassign [center_um [$clock_pin getBBox]] pin_x pin_y
        puts "sram_gates_image: [$macro getName] clock pin at [format {%.2f %.2f} $pin_x $pin_y]"
        puts [format "sram_gates_image:     %-22s %7.2f %7.2f  %s %7.2f %7.2f" \
                  [$buffer getName] $buffer_x $buffer_y [$gate getName] $gate_x $gate_y]
        set plain_name [string map {\\ ""} [$macro getName]]
        foreach prefix $env(IMAGE_ZOOM_MACROS) {
            if {[string first $prefix $plain_name] == 0} {
                lappend zoom_boxes [box_um [$gate getBBox]] [box_um [$buffer getBBox]] [box_um [$clock_pin getBBox]]
                incr zoom_found
            }
        }
        incr found
    }
    if {$found == 0} {
        error "no SRAM macro in $env(IMAGE_DEF)"
    }
    if {$zoom_found != [llength $env(IMAGE_ZOOM_MACROS)]} {
        error "$zoom_found macros found for the zoom on $env(IMAGE_ZOOM_MACROS)"
    }
    puts "sram_gates_image: $found macros, each with its gate and leaf buffer highlighted"

    # ==================================================================
    # Whole die
    # ==================================================================
    set die_area [box_um [$block getDieArea]]
    lassign $die_area die_x0 die_y0 die_x1 die_y1
    gui::add_label [expr {$die_x0 + 3.0}] [expr {$die_y1 - 3.0}] "G  SRAM clock gate" "top left" $gate_color 14
    gui::add_label [expr {$die_x0 + 3.0}] [expr {$die_y1 - 9.0}] "B  leaf buffer" "top left" $buffer_color 14
    save_image -area $die_area -resolution $env(IMAGE_RESOLUTION) {*}[hide_options $env(IMAGE_HIDE)] $env(IMAGE_FILE)

    # ==================================================================
    # One macro group
    # ==================================================================
    set margin 3.0
    set zoom_x0 [expr {[tcl::mathfunc::min {*}[lmap box $zoom_boxes {lindex $box 0}]] - $margin}]
    set zoom_y0 [expr {[tcl::mathfunc::min {*}[lmap box $zoom_boxes {lindex $box 1}]] - $margin}]
    set zoom_x1 [expr {[tcl::mathfunc::max {*}[lmap box $zoom_boxes {lindex $box 2}]] + $margin}]
    set zoom_y1 [expr {[tcl::mathfunc::max {*}[lmap box $zoom_boxes {lindex $box 3}]] + $margin}]
    set zoom_resolution [expr {($zoom_x1 - $zoom_x0) / $env(IMAGE_ZOOM_WIDTH)}]

    # Controls stay as the last picture left them, so the cells hidden
    # over the die are shown again
    set zoom_options [hide_options $env(IMAGE_ZOOM_HIDE)]
    foreach control $env(IMAGE_HIDE) {
        if {$control ni $env(IMAGE_ZOOM_HIDE)} {
            lappend zoom_options -display_option [list $control true]
        }
    }
    save_image -area [list $zoom_x0 $zoom_y0 $zoom_x1 $zoom_y1] -resolution $zoom_resolution {*}$zoom_options $env(IMAGE_ZOOM_FILE)
    puts [format "sram_gates_image: zoom on %s, %.1f x %.1f um at %.4f um a pixel" \
              $env(IMAGE_ZOOM_MACROS) [expr {$zoom_x1 - $zoom_x0}] [expr {$zoom_y1 - $zoom_y0}] $zoom_resolution]
} message]} {
    puts stderr "sram_gates_image: $message"
    exit 1
}
exit
