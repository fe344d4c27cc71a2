# ----------------------------------------------------------------------
# pins.tcl : ports at the places of the block's hand-off abstract
# ----------------------------------------------------------------------
# The block keeps release 1.1's slot on the chip, so every signal pin
# stands where release 1.1's abstract has it, read from the pin table
# (PIN_TABLE). Release 1.0 placed them by interface and edge: the input
# stream on the west edge beside the input strip, the output stream on the
# east edge above the sequence column, the reference port with its clock
# and reset on the north edge over the core strip, the core reset and scan
# on the south edge, and clk_core at the middle of the south edge under
# the root of its tree. A port without a row, or a row without a port,
# stops the stage.

# The pins are placed in a procedure of their own, so that its names stay
# out of the stages that follow
proc place_table_pins {path} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        dict set ports [$bterm getName] 0
    }

    set table [open $path r]
    set placed 0
    while {[gets $table line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        set fields [split $line "\t"]
        if {[llength $fields] != 6} {
            error "pins: unread line in $path: $line"
        }
        lassign $fields name layer x y width height
        if {![dict exists $ports $name]} {
            error "pins: $path names $name, which is not a port of the block"
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        dict set ports $name 1
        incr placed
    }
    close $table

    foreach name [dict keys $ports] {
        if {![dict get $ports $name]} {
            error "pins: port $name has no place in $path"
        }
    }
    puts "pins: $placed signal pins placed from $path"
}

place_table_pins $env(PIN_TABLE)
