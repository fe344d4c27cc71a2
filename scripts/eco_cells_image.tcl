# ----------------------------------------------------------------------
# eco_cells_image.tcl : picture of the cells that an ECO placed
# ----------------------------------------------------------------------

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $env(IMAGE_DEF)

# The viewer stays open on an error, so every error ends the session
if {[catch {
    # The list names one added cell a line
    set block [ord::get_db_block]
    set handle [open $env(IMAGE_CELLS) r]
    set names [split [string trim [read $handle]] "\n"]
    close $handle

    set low_x  1e12
    set low_y  1e12
    set high_x -1e12
    set high_y -1e12
    set found 0
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco_cells_image: no instance $name"
        }
        gui::highlight_inst [$inst getName] 0
        set box [$inst getBBox]
        set low_x  [expr {min($low_x,  [$box xMin])}]
        set low_y  [expr {min($low_y,  [$box yMin])}]
        set high_x [expr {max($high_x, [$box xMax])}]
        set high_y [expr {max($high_y, [$box yMax])}]
        incr found
    }
    puts "eco_cells_image: $found cells highlighted"

    # The picture spans the new cells with a margin of 10 um
    set units [$block getDbUnitsPerMicron]
    set margin 10.0
    set area [list [expr {$low_x / $units - $margin}] [expr {$low_y / $units - $margin}] \
                  [expr {$high_x / $units + $margin}] [expr {$high_y / $units + $margin}]]

    set options {}
    foreach control $env(IMAGE_HIDE) {
        lappend options -display_option [list $control false]
    }
    save_image -area $area -resolution $env(IMAGE_RESOLUTION) {*}$options $env(IMAGE_FILE)
} message]} {
    puts stderr "eco_cells_image: $message"
    exit 1
}
exit
