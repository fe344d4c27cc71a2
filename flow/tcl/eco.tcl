# ----------------------------------------------------------------------
# eco.tcl : timing repair round on the routed layout
# ----------------------------------------------------------------------

set scene_corners {slow fast}
source flow/tcl/setup.tcl
source flow/tcl/report.tcl

load_stage 4_route
set ::clock_tree_built 1
apply_padding

set_routing_layers -signal $env(ROUTE_LAYER_MIN)-$env(ROUTE_LAYER_MAX) -clock [join $env(CTS_TRUNK_LAYERS) -]

# ======================================================================
# Modes and corners
# ======================================================================
# Each mode reads its own constraints, and each of its scenes times them
# on one corner's libraries, so one repair sees all four at once
set mode_constraints [dict create func $env(SDC_FUNC) shift $env(SDC_SHIFT)]

dict for {mode sdc_file} $mode_constraints {
    set_mode $mode
}
set scene_names {}
dict for {mode sdc_file} $mode_constraints {
    foreach name $scene_corners {
        define_scene ${mode}_$name -mode $mode -liberty [corner_libraries $name]
        lappend scene_names ${mode}_$name
    }
}
dict for {mode sdc_file} $mode_constraints {
    read_sdc -mode $mode $sdc_file
    set_mode $mode
    set_propagated_clock [all_clocks]
}
source $env(RC_SCRIPT)
set_wire_rc -clock -layer M5

# ======================================================================
# Extracted timing
# ======================================================================
# One extraction serves the slow and the fast scenes, as at sign-off
read_extracted_parasitics [stage_path 5_eco_before spef] $scene_names
report_scenes 5_eco_before $scene_names

# ======================================================================
# Layout before the repair
# ======================================================================
set block [ord::get_db_block]

proc instance_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_pin_count {net} {
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

set state_before [dict create]
foreach inst [$block getInsts] {
    dict set state_before [$inst getName] [instance_state $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pin_count $net]
}

# ======================================================================
# Repair
# ======================================================================
# The repair runs inside an incremental global route, which updates the
# routes of the nets that it changes
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $env(SETUP_MARGIN)
repair_timing -hold  -hold_margin  $env(HOLD_MARGIN)

# ======================================================================
# Legalization
# ======================================================================
# Unchanged cells are locked, so only new, resized and moved cells move
proc unchanged {inst} {
    set name [$inst getName]
    return [expr {[dict exists $::state_before $name] && [dict get $::state_before $name] eq [instance_state $inst]}]
}

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
        lappend locked $inst
    }
}
foreach inst $locked {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ======================================================================
# Touched nets
# ======================================================================
# A net is routed again when one of its cells is new, resized or moved,
# or when it gained or lost pins
set changed {}
foreach inst [$block getInsts] {
    if {![unchanged $inst]} {
        lappend changed $inst
    }
}

set touched [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [net_pin_count $net]} {
        dict set touched $name $net
    }
}

puts "eco: [llength $changed] cells new, resized or moved, [dict size $touched] nets to route again"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# ======================================================================
# Route again
# ======================================================================
detailed_route \
    -bottom_routing_layer $env(ROUTE_LAYER_MIN) \
    -top_routing_layer    $env(ROUTE_LAYER_MAX) \
    -output_drc           [stage_path 5_eco drc.rpt]

set markers [mend_route_markers]
puts "eco: $markers markers left"
check_antennas

# ======================================================================
# Fill and supplies
# ======================================================================
filler_placement $env(FILL_CELLS)
connect_supplies
check_placement -verbose

save_stage 5_eco

# ======================================================================
# Report
# ======================================================================
read_extracted_parasitics [stage_path 5_eco spef] $scene_names
report_scenes 5_eco $scene_names
