# ----------------------------------------------------------------------
# eco.tcl : timing repair round on the routed layout
# ----------------------------------------------------------------------

# The first round starts from the routed stage; a later round names its
# own input and output before it sources this file
if {![info exists eco_input]} {
    set eco_input  4_route
    set eco_output 5_eco
}

set scene_corners {slow fast}
source flow/tcl/setup.tcl
source flow/tcl/report.tcl
set_repair_effort $env(REPAIR_EFFORT)

load_stage $eco_input
set ::clock_tree_built 1
apply_padding

set_routing_layers -signal $env(ROUTE_LAYER_MIN)-$env(ROUTE_LAYER_MAX) -clock [join $env(CTS_TRUNK_LAYERS) -]
keep_trunks_on_layers

# ======================================================================
# Scenes
# ======================================================================
# Both modes at the slow and the fast corner, so that one repair sees
# every check of sign-off
set scene_names [define_mode_scenes {func shift}]

# ======================================================================
# Extracted timing
# ======================================================================
# One extraction serves the slow and the fast scenes, as at sign-off.
# The parasitics come first, since the constraints time the clock tree
# as they are read.
read_extracted_parasitics [stage_path ${eco_output}_before spef] $scene_names
read_scene_constraints {func shift}

report_scenes ${eco_output}_before $scene_names

# ======================================================================
# SRAM clock trim
# ======================================================================
# A round that sets eco_clock_trim gives the cells that drive late or
# early register branches, and the leaf buffers of early or late macro
# branches, another flavor before the layout is recorded: the swap moves
# no wire, so the cell counts as unchanged and is not routed again
# (flow/tcl/clock_trim.tcl)
if {[info exists eco_clock_trim]} {
    source flow/tcl/clock_trim.tcl
    trim_register_branches clk_core
    trim_sram_branches
}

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
# Hold comes first, since a setup repair that costs hold slack where hold
# already fails is taken back whole. The setup repair times the nets that
# it changes on global routes, and their detailed routes came out 9.7 ps
# slower (R07), so it aims that much beyond the flow's setup margin.
# A round that sets eco_slew_only repairs slew and capacitance alone.
remove_fillers
global_route -start_incremental

# A round that sets eco_gate_swap moves a gate hung above its branch
# buffer with a late enable below that buffer, before the closing round
# measures the branches (flow/tcl/gate_swap.tcl)
if {[info exists eco_gate_swap]} {
    source flow/tcl/gate_swap.tcl
    swap_late_gates $env(ECO_SETUP_MARGIN)
}
if {![info exists eco_slew_only]} {
    repair_timing -hold  -hold_margin  $env(ECO_HOLD_MARGIN)
    repair_timing -setup -setup_margin $env(ECO_SETUP_MARGIN)
    repair_timing -hold  -hold_margin  $env(ECO_HOLD_MARGIN)
}
# A later macro clock takes hold slack from the paths into the macro,
# and a trimmed register branch moves both the paths into and out of it
if {[info exists eco_clock_trim]} {
    repair_timing -hold  -hold_margin  $env(ECO_HOLD_MARGIN)
    repair_timing -setup -setup_margin $env(ECO_SETUP_MARGIN)
    repair_timing -hold  -hold_margin  $env(ECO_HOLD_MARGIN)
}

# Hold buffers on long wires can break the slew limit, and the cells
# that mend it can take back some of their delay. The margin covers the
# detailed routes of the nets that the repair changes.
# The slew repair takes buffers, not hold buffers: in trial R21 it put a
# HB1xp67 on a net of 28.5 fF, which then had 670 ps of slew and cost a
# path into an SRAM 110 ps of setup slack.
# The slew round holds every pin, outputs included, to sign-off's slew
# limit: without it, a NOR2xp33 driving 27 um to an SRAM data pin kept
# 419 ps at its output, which the libraries' own limits did not flag.
if {[info exists eco_slew_only]} {
    set slew_limit [expr {$env(SLEW_LIMIT) * 1e-12 / [sta::unit_scale time]}]
    foreach scene $scene_names {
        set_mode $scene
        set_max_transition $slew_limit [current_design]
    }
}
set hold_buffers [get_lib_cells HB*]
set_dont_use $hold_buffers
repair_scan_enable $env(ECO_SLEW_MARGIN)
unset_dont_use $hold_buffers
if {![info exists eco_slew_only]} {
    repair_timing -hold  -hold_margin  $env(ECO_HOLD_MARGIN)
}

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
    -output_drc           [stage_path $eco_output drc.rpt]

set markers [mend_route_markers]
puts "eco: $markers markers left"

# A net routed again can come back far longer than its pins' span: in
# R27 a net between two buffers 37 um apart took 393 um of wire in the
# slew round. Such nets are listed, for the next round to read.
set detours 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set box  [$net getTermBBox]
    set span [microns [expr {[$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]}]]
    set length [microns [$wire getLength]]
    if {$length > 3 * $span + 50} {
        puts [format "eco: net %s routed with %.1f um of wire over a span of %.1f um" $name $length $span]
        incr detours
    }
}
puts "eco: $detours nets routed over three times their span and 50 um"

check_antennas

# ======================================================================
# Fill and supplies
# ======================================================================
filler_placement $env(FILL_CELLS)
connect_supplies
check_placement -verbose

save_stage $eco_output

# ======================================================================
# Report
# ======================================================================
read_extracted_parasitics [stage_path $eco_output spef] $scene_names
report_scenes $eco_output $scene_names
if {[info exists eco_slew_only]} {
    puts "eco: [sta::max_slew_violation_count] pins over the slew limit on the extracted layout"
    report_check_types -max_slew -violators
}
