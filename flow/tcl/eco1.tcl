# ----------------------------------------------------------------------
# eco1.tcl : functional ECO grafted into the released layout
# ----------------------------------------------------------------------

set scene_corners {slow fast}
source flow/tcl/setup.tcl
source flow/tcl/report.tcl

set eco_output $env(ECO_STAGE)
read_db $env(ECO_START)
set ::clock_tree_built 1
apply_padding

set_routing_layers -signal $env(ROUTE_LAYER_MIN)-$env(ROUTE_LAYER_MAX) -clock [join $env(CTS_TRUNK_LAYERS) -]
keep_trunks_on_layers

set scene_names [define_mode_scenes {func shift}]
read_extracted_parasitics [stage_path ${eco_output}_before spef] $scene_names
read_scene_constraints {func shift}
report_scenes ${eco_output}_before $scene_names

set block [ord::get_db_block]
source $env(ECO_GRAFT)

# ======================================================================
# Start state
# ======================================================================
proc instance_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set start_state [dict create]
set start_dont_touch {}
foreach inst [$block getInsts] {
    dict set start_state [$inst getName] [instance_state $inst]
    if {[$inst isDoNotTouch]} {
        lappend start_dont_touch [$inst getName]
    }
}
set start_net_dont_touch {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend start_net_dont_touch [$net getName]
    }
}
set start_cell_count [dict size $start_state]
set start_net_count  [llength [$block getNets]]
puts "eco1: start has $start_cell_count cells and $start_net_count nets"

# Nets whose pins change are routed again
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set ::touched [$net getName] 1
    }
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "eco1: no cell $name"
    }
    return $master
}

proc find_instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco1: no instance $name"
    }
    return $inst
}

proc find_pin {inst_name pin} {
    set iterm [[find_instance $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco1: no pin $inst_name/$pin"
    }
    return $iterm
}

proc reconnect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
    return $old
}

# Setup slack of each start pin that the new cones read, before the edit
set leaf_slack [dict create]
foreach item $graft_connections {
    lassign $item inst_name pin kind first second
    if {$kind eq "pin" && ![dict exists $leaf_slack "$first/$second"]} {
        set pins [get_pins "[[find_instance $first] getName]/$second"]
        dict set leaf_slack "$first/$second" [get_property $pins slack_max]
    }
}

# Flops on the ungated clk_core tree, each with the setup slack of the
# net that feeds its scan input, before the edit
set core_root [tree_root [[$block findBTerm clk_core] getNet]]
set root_of_net [dict create]
set neighbours {}
set scan_source_slack [dict create]
foreach inst [insts_of_master SDF*] {
    if {[dict exists $start_state [$inst getName]] == 0} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set name [$clock_net getName]
    if {![dict exists $root_of_net $name]} {
        dict set root_of_net $name [tree_root $clock_net]
    }
    if {[dict get $root_of_net $name] ne $core_root} {
        continue
    }
    lappend neighbours $inst
    lassign [driver_of [[$inst findITerm SI] getNet]] kind driver
    set slack 1e9
    if {$kind eq "cell"} {
        set slack [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] slack_max]
    }
    dict set scan_source_slack [$inst getName] $slack
}
puts "eco1: [llength $neighbours] flops on the ungated clk_core tree"

# The incremental global route follows every change from here on
global_route -start_incremental

# ======================================================================
# New cells and nets
# ======================================================================
set new_net_names [dict create]
foreach item $graft_nets {
    odb::dbNet_create $block [lindex $item 0]
    dict set new_net_names [lindex $item 0] 1
}

set new_cells {}
foreach item $graft_cells {
    lassign $item name master
    lappend new_cells [odb::dbInst_create $block [find_master $master] $name]
}

# New registers are scan flops from the start
set new_registers {}
foreach item $graft_new_registers {
    lassign $item name master
    set twin [scan_twin $master]
    if {$twin eq ""} {
        error "eco1: $name is a $master, which has no scan twin"
    }
    lappend new_registers [odb::dbInst_create $block [find_master $twin] [string map {[ \\[ ] \\]} $name]]
}
puts "eco1: [llength $new_cells] cone cells, [llength $new_registers] new registers, [llength $graft_nets] new nets"

# ======================================================================
# Connections
# ======================================================================
proc reference_net {kind first second} {
    switch -- $kind {
        new {
            set net [$::block findNet $first]
        }
        pin {
            set net [[find_pin $first $second] getNet]
        }
        port {
            set net [[$::block findBTerm $first] getNet]
        }
        default {
            error "eco1: unknown net reference $kind"
        }
    }
    if {$net eq "NULL"} {
        error "eco1: no net for $kind $first $second"
    }
    return $net
}

# Changed registers leave their old data nets, whose cones may then die
set released_nets {}
foreach item $graft_connections {
    lassign $item inst_name pin kind first second
    set net [reference_net $kind $first $second]
    set old [reconnect [find_pin $inst_name $pin] $net]
    if {$old ne "NULL"} {
        lappend released_nets $old
    }
}
puts "eco1: [llength $graft_connections] pins connected, [llength $released_nets] changed register inputs released"

# ======================================================================
# Dead logic
# ======================================================================
# A combinational cell whose outputs reach no pin and no port is removed,
# and its inputs are looked at in turn
proc is_logic {inst} {
    set master [$inst getMaster]
    return [expr {[$master getType] eq "CORE" && ![regexp {^(DFF|SDF|ICG|DHL|DLL|TAP|FILL|DECAP)} [$master getName]]}]
}

proc net_is_read {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set removed_cells {}
set work $released_nets
while {[llength $work]} {
    set net  [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[net_is_read $net]} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![is_logic $driver] || [$driver isDoNotTouch]} {
        continue
    }
    set alive 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_is_read [$iterm getNet]]} {
            set alive 1
        }
    }
    if {$alive} {
        continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net ne "NULL" && [$pin_net getSigType] ni {POWER GROUND}} {
            touch $pin_net
            if {[$iterm isInputSignal]} {
                lappend inputs $pin_net
            }
        }
    }
    lappend removed_cells [$driver getName]
    odb::dbInst_destroy $driver
    lappend work {*}$inputs
}

set removed_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
        incr removed_nets
    }
}
puts "eco1: [llength $removed_cells] dead cells and $removed_nets empty nets removed"
foreach name $removed_cells {
    puts "eco1: removed $name"
}

# ======================================================================
# Start placement
# ======================================================================
# Start cells stay locked through repair and routing, whose own
# legalization would else move them for new cells
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_state [$inst getName]]} {
        lappend locked [$inst getName]
        $inst setPlacementStatus LOCKED
    }
}

# ======================================================================
# First places
# ======================================================================
# Each new cell starts at the middle of the placed pins that it meets.
# Cells that meet only new cells take their places from those in a later
# pass.
set new_insts [concat $new_cells $new_registers]
foreach inst $new_insts {
    $inst setPlacementStatus NONE
}

proc pin_centre {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set others [$net getITerms]
        if {![dict exists $::new_net_names [$net getName]]} {
            set others [lmap other $others {expr {[$other isOutputSignal] ? $other : [continue]}}]
        }
        foreach other $others {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
                continue
            }
            lassign [$other_inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set unplaced $new_insts
for {set pass 0} {$pass < 8 && [llength $unplaced]} {incr pass} {
    set waiting {}
    set centres {}
    foreach inst $unplaced {
        set centre [pin_centre $inst]
        if {$centre eq {}} {
            lappend waiting $inst
        } else {
            lappend centres $inst $centre
        }
    }
    foreach {inst centre} $centres {
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
    set unplaced $waiting
}
if {[llength $unplaced]} {
    error "eco1: [llength $unplaced] new cells meet no placed pin"
}

# ======================================================================
# Clock and scan of the new registers
# ======================================================================
# A new register takes the clock leaf and the scan enable of a near flop
# on the ungated clk_core tree, and enters that flop's chain just ahead
# of it, so that the shift path between the two shares one leaf

# The new flop enters the chain ahead of one of the nearest flops whose
# scan input is fed by a net with room, since the new scan input adds a
# load to that net. In a trial a functional net of 31 ps slack lost 24.
proc chain_neighbour {inst} {
    lassign [$inst getLocation] x y
    set ranked {}
    foreach other $::neighbours {
        lassign [$other getLocation] other_x other_y
        lappend ranked [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $other]
    }
    set nearest [lrange [lsort -integer -index 0 $ranked] 0 7]
    set best [lindex $nearest 0]
    foreach item $nearest {
        set slack [dict get $::scan_source_slack [[lindex $item 1] getName]]
        if {$slack >= $::env(ECO_SCAN_SLACK)} {
            return [lreverse $item]
        }
        if {$slack > [dict get $::scan_source_slack [[lindex $best 1] getName]]} {
            set best $item
        }
    }
    return [lreverse $best]
}

foreach inst $new_registers {
    lassign [chain_neighbour $inst] flop distance
    reconnect [$inst findITerm CLK] [[$flop findITerm CLK] getNet]
    reconnect [$inst findITerm SE]  [[$flop findITerm SE] getNet]
    reconnect [$inst findITerm SI]  [[$flop findITerm SI] getNet]
    reconnect [$flop findITerm SI]  [[$inst findITerm QN] getNet]
    puts [format "eco1: %s on leaf %s, ahead of %s in its chain, %.2f um away, scan source slack %.1f ps" \
              [$inst getName] [[[$inst findITerm CLK] getNet] getName] [$flop getName] [microns $distance] \
              [dict get $scan_source_slack [$flop getName]]]
}

# ======================================================================
# Legalization
# ======================================================================
# Start cells are locked, so only new cells take legal places. Fill is
# cleared only around each new cell, in its row and the rows next to it,
# so that most of the start's fill stays. Scan flops get a wider window,
# since the supply straps above leave them few places.
proc clear_fill_around {insts} {
    set rows [dict create]
    foreach inst [$::block getInsts] {
        if {[string match FILLER* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            dict lappend rows $y [list $x [[$inst getMaster] getWidth] $inst]
        }
    }
    set removed 0
    foreach inst $insts {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            set reach_x [dbu 5.0]
            set reach_y [dbu 0.6]
        } else {
            set reach_x [dbu 1.0]
            set reach_y [dbu 0.3]
        }
        lassign [$inst getLocation] x y
        set low  [expr {$x - $reach_x}]
        set high [expr {$x + [[$inst getMaster] getWidth] + $reach_x}]
        dict for {row fills} $rows {
            if {abs($row - $y) > $reach_y} {
                continue
            }
            set kept {}
            foreach fill $fills {
                lassign $fill fill_x width fill_inst
                if {$fill_x + $width > $low && $fill_x < $high} {
                    odb::dbInst_destroy $fill_inst
                    incr removed
                } else {
                    lappend kept $fill
                }
            }
            dict set rows $row $kept
        }
    }
    return $removed
}

proc legalize_new_cells {} {
    set cleared [clear_fill_around [lmap inst [$::block getInsts] {
        expr {[dict exists $::start_state [$inst getName]] ? [continue] : $inst}
    }]]
    puts "eco1: $cleared fill cells removed around new cells"
    detailed_placement
}

legalize_new_cells
global_route -end_incremental

# ======================================================================
# Repair of the new logic
# ======================================================================
# Start cells and nets are held, so the repair can only size new cells
# and buffer new nets. The start nets that the new cones read stay free
# too, so that a buffer can take the new loads off a start path.
foreach inst [$block getInsts] {
    if {[dict exists $start_state [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {![dict exists $new_net_names [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
    }
}
set leaf_nets [dict create]
foreach item $graft_connections {
    lassign $item inst_name pin kind first second
    if {$kind ne "new"} {
        set net [reference_net $kind $first $second]
        $net setDoNotTouch 0
        dict set leaf_nets [$net getName] 1
    }
}
puts "eco1: [dict size $leaf_nets] start nets read by the new cones are free for buffering"

# Where a start path had little slack, the new loads go behind a buffer
# next to the driver, so that the start path keeps its load. In the first
# trial one new load and its wire cost such a path 24 ps.
set leaf_buffers 0
set buffered [dict create]
foreach item $graft_connections {
    lassign $item inst_name pin kind first second
    if {$kind ne "pin" || [dict get $leaf_slack "$first/$second"] >= $env(ECO_LEAF_SLACK)} {
        continue
    }
    set driver [find_pin $first $second]
    set net [$driver getNet]
    if {[dict exists $buffered [$net getName]]} {
        continue
    }
    dict set buffered [$net getName] 1
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $start_state [[$iterm getInst] getName]]} {
            lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    lassign [[$driver getInst] getLocation] x y
    insert_buffer -buffer_cell $env(ECO_LEAF_BUFFER) -load_pins $loads -location [list [microns $x] [microns $y]] \
        -buffer_name eco1_leaf -net_name eco1_leaf
    incr leaf_buffers
    puts [format "eco1: buffer on %s for %d new loads, start slack %.1f ps" [$net getName] [llength $loads] \
              [dict get $leaf_slack "$first/$second"]]
}
puts "eco1: $leaf_buffers leaf buffers"

estimate_parasitics -global_routing
report_scenes ${eco_output}_graft $scene_names
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1

global_route -start_incremental
repair_design
repair_timing -hold  -hold_margin  $env(ECO_HOLD_MARGIN)
repair_timing -setup -setup_margin $env(ECO_SETUP_MARGIN)
repair_timing -hold  -hold_margin  $env(ECO_HOLD_MARGIN)
report_scenes ${eco_output}_repaired $scene_names
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
legalize_new_cells

set added {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_state $name]} {
        lappend added $inst
    } elseif {[dict get $start_state $name] ne [instance_state $inst]} {
        lappend moved $inst
    }
}
puts "eco1: [llength $added] cells added, [llength $moved] start cells moved or resized"
set handle [open [stage_path $eco_output added] w]
foreach inst $added {
    puts $handle [$inst getName]
}
close $handle
foreach inst $moved {
    puts "eco1: moved or resized [$inst getName]"
}

# ======================================================================
# Routing
# ======================================================================
# Every net of an added cell and every net whose pins changed loses its
# wires
foreach inst $added {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
set rerouted 0
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco1: $rerouted nets to route"
global_route -end_incremental

# The router can stop on a net that was not touched, such as one with a
# pin that has lost its access point. The wires of every net that its
# message names, or of the net on a pin that it names, are destroyed and
# the route runs again.
proc named_nets {message} {
    set nets [dict create]
    foreach word [regsub -all {[][(){},;:'"]} $message " "] {
        set net [$::block findNet $word]
        if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin]} {
            set inst [$::block findInst $inst_name]
            if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
                set net [[$inst findITerm $pin] getNet]
            }
        }
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
    return [dict values $nets]
}

for {set attempt 1} {1} {incr attempt} {
    set failed [catch {
        detailed_route \
            -bottom_routing_layer $env(ROUTE_LAYER_MIN) \
            -top_routing_layer    $env(ROUTE_LAYER_MAX) \
            -output_drc           [stage_path $eco_output drc.rpt]
    } message]
    if {!$failed} {
        break
    }
    set nets [named_nets $message]
    puts "eco1: detailed route $attempt stopped, naming [llength $nets] nets: $message"
    if {$attempt == 3 || [llength $nets] == 0} {
        error "eco1: detailed route failed"
    }
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
}
puts "eco1: detailed route done in $attempt attempts"

set markers [mend_route_markers]
puts "eco1: $markers markers left"
check_antennas

# ======================================================================
# Fill and supplies
# ======================================================================
filler_placement -prefix ECO1_FILL_ $env(FILL_CELLS)
connect_supplies
check_placement -verbose

foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach name $start_dont_touch {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setDoNotTouch 1
    }
}
foreach name $start_net_dont_touch {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        $net setDoNotTouch 1
    }
}

save_stage $eco_output

# ======================================================================
# Report
# ======================================================================
read_extracted_parasitics [stage_path $eco_output spef] $scene_names
report_scenes $eco_output $scene_names
report_stage $eco_output
