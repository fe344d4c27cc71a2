# ----------------------------------------------------------------------
# layout_image.tcl : picture of a saved layout stage
# ----------------------------------------------------------------------

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $env(IMAGE_DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
if {[info exists env(IMAGE_HIDE)]} {
    foreach control $env(IMAGE_HIDE) {
        gui::set_display_controls $control visible false
    }
}
save_image -resolution $env(IMAGE_RESOLUTION) $env(IMAGE_FILE)
