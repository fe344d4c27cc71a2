# ----------------------------------------------------------------------
# views_readback.tcl : the abstract read into a fresh database
# ----------------------------------------------------------------------

set design $env(DESIGN_TOP)
set lef_file [file join $env(VIEWS_DIR) $design.lef]

read_lef $env(TECH_LEF)
read_lef -library $lef_file

set master ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster $design]
    if {$found ne "NULL"} {
        set master $found
    }
}
if {$master eq ""} {
    error "views_readback: no macro $design in $lef_file"
}

# ======================================================================
# Contents
# ======================================================================
set signal 0
set supply 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        incr supply
    } else {
        incr signal
    }
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts [format "views_readback: %s %s, %.3f x %.3f um, %d signal and %d supply pins" \
    $design [$master getType] [expr {double([$master getWidth]) / $units}] \
    [expr {double([$master getHeight]) / $units}] $signal $supply]

set per_layer [dict create]
foreach box [$master getObstructions] {
    dict incr per_layer [[$box getTechLayer] getName]
}
dict for {layer count} $per_layer {
    puts "views_readback: $layer $count obstructions"
}
if {$signal == 0 || $supply == 0 || [dict size $per_layer] == 0} {
    error "views_readback: the abstract lacks pins or obstructions"
}
