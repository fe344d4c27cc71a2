# ----------------------------------------------------------------------
# reserve.tcl : blockages on the chip's reserved M6 and M7 tracks
# ----------------------------------------------------------------------

# A blockage one wire wide lies on every reserved track, so that neither
# the router nor the power grid puts a shape there
set block     [ord::get_db_block]
set tech      [[ord::get_db] getTech]
set die       [$block getDieArea]
set die_x0    [$die xMin]
set die_y0    [$die yMin]
set die_x1    [$die xMax]
set die_y1    [$die yMax]

set reserved_pitch  [dbu [expr {0.064 * $env(RESERVED_EVERY)}]]
set reserved_first  [dbu [expr {0.016 + 0.064 * $env(RESERVED_PHASE)}]]
set half_width      [dbu 0.016]

proc reserved_positions {low high} {
    set positions {}
    set position [expr {$::reserved_first}]
    while {$position < $low} {
        incr position $::reserved_pitch
    }
    while {$position <= $high} {
        lappend positions $position
        incr position $::reserved_pitch
    }
    return $positions
}

set m6 [$tech findLayer M6]
foreach y [reserved_positions $die_y0 $die_y1] {
    odb::dbObstruction_create $block $m6 $die_x0 [expr {$y - $half_width}] $die_x1 [expr {$y + $half_width}]
}

set m7 [$tech findLayer M7]
foreach x [reserved_positions $die_x0 $die_x1] {
    odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] $die_y0 [expr {$x + $half_width}] $die_y1
}
