# ----------------------------------------------------------------------
# layout_image.tcl : picture of a saved layout
# ----------------------------------------------------------------------

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $env(IMAGE_DEF)

# Display controls are given to the picture itself, since a session
# without a window ignores the ones set for the viewer
set options {}
if {[info exists env(IMAGE_HIDE)]} {
    foreach control $env(IMAGE_HIDE) {
        lappend options -display_option [list $control false]
    }
}
if {[info exists env(IMAGE_SHOW)]} {
    foreach control $env(IMAGE_SHOW) {
        lappend options -display_option [list $control true]
    }
}
save_image -resolution $env(IMAGE_RESOLUTION) {*}$options $env(IMAGE_FILE)
