# ----------------------------------------------------------------------
# pdn.tcl : rails, straps and jogged via stacks off the reserved tracks
# ----------------------------------------------------------------------

# ======================================================================
# Supply nets
# ======================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ======================================================================
# Rails and straps
# ======================================================================
# M7 straps are single wires on the middle of the three free tracks
# between two reserved ones; any wider strap needs 72 nm to the wires
# of the reserved tracks, which the gap does not leave. VDD and VSS
# straps stand ten reserved pitches apart, so both keep that alignment.
set block   [ord::get_db_block]
set core    [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]

set track_pitch    0.064
set reserved_pitch [expr {$track_pitch * $env(RESERVED_EVERY)}]
set middle_track   [expr {0.016 + $track_pitch * ($env(RESERVED_PHASE) + $env(RESERVED_EVERY) / 2)}]
set m7_width       $env(M7_STRAP_WIDTH)
set m7_pitch       $env(STACK_STRAP_PITCH)
set m7_spacing     [expr {$m7_pitch / 2 - $m7_width}]
set m7_first       [expr {$middle_track + ceil(($core_x0 + 1.0 - $middle_track) / $reserved_pitch) * $reserved_pitch}]

# The stripe offset counts from the core edge to the strap's centre line
set m7_offset      [expr {$m7_first - $core_x0}]

# The M8 straps, VDD and VSS in turn, span the core from edge to edge,
# so that every edge row has one supply's strap 1.2 um away and the
# other's about 7 um. Rows beyond the last strap of a net hang from it on
# the thin M7 straps alone: with 11 um between the last VDD strap and the
# north edge, the static drop there read 2.8% of VDD on 959fc79.
set core_height [expr {[microns [$core yMax]] - $core_y0}]
set m8_span     [expr {$core_height - 2 * $env(M8_STRAP_EDGE)}]
set m8_pairs    [expr {int(ceil($m8_span / $env(M8_STRAP_PITCH)))}]
set m8_pitch    [expr {floor(2000.0 * $m8_span / (2 * $m8_pairs - 1)) / 1000.0}]

define_pdn_grid -name core_grid -voltage_domains CORE -pins M9

add_pdn_stripe -grid core_grid -layer M1 -width $env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $env(RAIL_WIDTH) -followpins

add_pdn_stripe -grid core_grid -layer M7 -width $m7_width -pitch $m7_pitch \
    -spacing [format %.3f $m7_spacing] -offset [format %.3f $m7_offset] -extend_to_boundary
add_pdn_stripe -grid core_grid -layer M8 -width $env(M8_STRAP_WIDTH) -pitch [format %.3f $m8_pitch] \
    -spacing [format %.3f [expr {$m8_pitch / 2 - $env(M8_STRAP_WIDTH)}]] -offset $env(M8_STRAP_EDGE)
add_pdn_stripe -grid core_grid -layer M9 -width $env(M9_STRAP_WIDTH) -pitch $env(M9_STRAP_PITCH) \
    -spacing [expr {$env(M9_STRAP_PITCH) / 2 - $env(M9_STRAP_WIDTH)}] -offset 2.0

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

pdngen

# ======================================================================
# Via stacks
# ======================================================================
# A straight stack from a rail would put its M6 pad on a reserved track
# under a quarter of the rails, since rails lie 0.27 um apart and the
# reserved tracks 0.256 um. Each stack therefore climbs at the M7 strap,
# jogs on M5 to the nearest free M6 track, and steps up to the strap
# there. Macro M4 supply pins get the same stack from M4 up.
set tech [[ord::get_db] getTech]
foreach name {M3 M4 M5 M6} {
    set layer($name) [$tech findLayer $name]
}
foreach name {VIA23 VIA34 VIA45 VIA56 VIA67} {
    set via($name) [$tech findVia $name]
}

set m6_pitch    [dbu $track_pitch]
set m6_offset   [dbu 0.016]
set m6_reserved [dbu $reserved_pitch]
set m6_phase    [expr {[dbu [expr {0.016 + $track_pitch * $env(RESERVED_PHASE)}]] % $m6_reserved}]

proc nearest_free_m6 {y} {
    set track [expr {round(double($y - $::m6_offset) / $::m6_pitch)}]
    set best ""
    foreach step {0 -1 1 -2 2} {
        set candidate [expr {$::m6_offset + ($track + $step) * $::m6_pitch}]
        if {($candidate - $::m6_phase) % $::m6_reserved != 0} {
            if {$best eq "" || abs($candidate - $y) < abs($best - $y)} {
                set best $candidate
            }
        }
    }
    return $best
}

proc add_stack {swire x y from_layer} {
    set free_y [nearest_free_m6 $y]
    if {$from_layer eq "M2"} {
        odb::dbSBox_create $swire $::via(VIA23) $x $y STRIPE
        odb::dbSBox_create $swire $::layer(M3) [expr {$x - 9}] [expr {$y - 36}] [expr {$x + 9}] [expr {$y + 36}] STRIPE
        odb::dbSBox_create $swire $::via(VIA34) $x $y STRIPE
        odb::dbSBox_create $swire $::layer(M4) [expr {$x - 48}] [expr {$y - 12}] [expr {$x + 48}] [expr {$y + 12}] STRIPE
    }
    odb::dbSBox_create $swire $::via(VIA45) $x $y STRIPE
    set low  [expr {min($y, $free_y) - 27}]
    set high [expr {max($y, $free_y) + 27}]
    # A stack that needs no jog still gets 84 nm of M5, the layer's least area
    if {$high - $low < 84} {
        set low  [expr {$low - 15}]
        set high [expr {$high + 15}]
    }
    odb::dbSBox_create $swire $::layer(M5) [expr {$x - 12}] $low [expr {$x + 12}] $high STRIPE
    odb::dbSBox_create $swire $::via(VIA56) $x $free_y STRIPE
    odb::dbSBox_create $swire $::layer(M6) [expr {$x - 40}] [expr {$free_y - 16}] [expr {$x + 40}] [expr {$free_y + 16}] STRIPE
    odb::dbSBox_create $swire $::via(VIA67) $x $free_y STRIPE
}

proc net_shapes {net layer_name} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            if {[[$box getTechLayer] getName] eq $layer_name} {
                lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}

set stack_count 0
foreach net_name {VDD VSS} {
    set net    [$block findNet $net_name]
    set straps [net_shapes $net M7]
    set rails  [net_shapes $net M2]
    set swire  [odb::dbSWire_create $net ROUTED]

    # Rails
    foreach strap $straps {
        lassign $strap strap_x0 strap_y0 strap_x1 strap_y1
        set x [expr {($strap_x0 + $strap_x1) / 2}]
        foreach rail $rails {
            lassign $rail rail_x0 rail_y0 rail_x1 rail_y1
            if {$x - 60 < $rail_x0 || $x + 60 > $rail_x1} {
                continue
            }
            add_stack $swire $x [expr {($rail_y0 + $rail_y1) / 2}] M2
            incr stack_count
        }
    }

    # Macro supply pins, horizontal M4 bars across the whole macro
    foreach inst [insts_of_master fakeram_*] {
        set bbox     [$inst getBBox]
        set origin_y [lindex [$inst getLocation] 1]
        set mterm    [[$inst getMaster] findMTerm $net_name]
        foreach mpin [$mterm getMPins] {
            foreach pin_box [$mpin getGeometry] {
                if {[[$pin_box getTechLayer] getName] ne "M4"} {
                    continue
                }
                set y [expr {$origin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
                foreach strap $straps {
                    lassign $strap strap_x0 strap_y0 strap_x1 strap_y1
                    set x [expr {($strap_x0 + $strap_x1) / 2}]
                    if {$x - 100 < [$bbox xMin] || $x + 100 > [$bbox xMax]} {
                        continue
                    }
                    add_stack $swire $x $y M4
                    incr stack_count
                }
            }
        }
    }
}
puts "pdn: $stack_count via stacks"

# ======================================================================
# Check
# ======================================================================
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
}
