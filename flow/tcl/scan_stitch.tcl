# ----------------------------------------------------------------------
# scan_stitch.tcl : scan chains by location and the scan enable tree
# ----------------------------------------------------------------------

set block [ord::get_db_block]

# ======================================================================
# Clock domain of each scan flop
# ======================================================================
# The clock pin is traced back to its port by clock_port of setup.tcl
set core_flops {}
set fab_flops  {}
foreach inst [insts_of_master SDF*] {
    set port [clock_port [$inst findITerm CLK]]
    switch -- $port {
        clk_core { lappend core_flops $inst }
        clk_fab  { lappend fab_flops  $inst }
        default  { error "scan_stitch: [$inst getName] is clocked from '$port'" }
    }
}
puts "scan_stitch: [llength $core_flops] flops on clk_core, [llength $fab_flops] on clk_fab"

# ======================================================================
# Chain order
# ======================================================================
# Each domain's flops are cut into vertical slices of equal count, one
# chain a slice, and each slice is walked in bands of 10 um that turn
# at every band, so neighbours in a chain are neighbours on the die
proc flop_x {inst} { lindex [$inst getLocation] 0 }
proc flop_y {inst} { lindex [$inst getLocation] 1 }

proc serpentine {flops} {
    set band [dbu 10.0]
    set keyed {}
    foreach inst $flops {
        set row [expr {[flop_y $inst] / $band}]
        set x [flop_x $inst]
        if {$row % 2} {
            set x [expr {-$x}]
        }
        lappend keyed [list $row $x $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# A chain never ends on the first stage of a synchronizer, whose output
# would then reach scan_out straight from an asynchronous input
proc is_sync_first {inst} {
    return [string match *stage_first* [$inst getName]]
}

proc chains_of {flops count} {
    set sorted [lsort -command {apply {{a b} {expr {[flop_x $a] - [flop_x $b]}}}} $flops]
    set total  [llength $sorted]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last  [expr {($chain + 1) * $total / $count - 1}]
        set order [serpentine [lrange $sorted $first $last]]
        set end [expr {[llength $order] - 1}]
        for {set index $end} {$index >= 0 && [is_sync_first [lindex $order $index]]} {incr index -1} {}
        if {$index < 0} {
            error "scan_stitch: chain $chain holds only synchronizer stages"
        }
        if {$index != $end} {
            set tail  [lindex $order $index]
            set order [lreplace $order $index $index]
            lappend order $tail
        }
        lappend chains $order
    }
    return $chains
}

set chains [concat [chains_of $core_flops $env(SCAN_CHAINS_CORE)] [chains_of $fab_flops $env(SCAN_CHAINS_FAB)]]

# ======================================================================
# Stitch
# ======================================================================
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# scan_out is tied low until now; each port gets a net of its own
proc free_output {name} {
    set bterm [$::block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        if {[llength [$old getBTerms]] == 0} {
            foreach iterm [$old getITerms] {
                set inst [$iterm getInst]
                $iterm disconnect
                if {[string match TIE* [[$inst getMaster] getName]]} {
                    odb::dbInst_destroy $inst
                }
            }
            odb::dbNet_destroy $old
        }
    }
    return $bterm
}

proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

set chain_index 0
foreach order $chains {
    set from_net [port_net "scan_in\[$chain_index\]"]
    foreach inst $order {
        [$inst findITerm SI] connect $from_net
        set from_net [output_net [$inst findITerm QN]]
    }
    set bterm [free_output "scan_out\[$chain_index\]"]
    $bterm connect $from_net
    puts "scan_stitch: chain $chain_index of [llength $order] flops"
    incr chain_index
}

# ======================================================================
# Scan enable tree
# ======================================================================
# Loads are grouped on a grid into clusters of about 24 pins, each behind
# a buffer at its centre, and the cluster buffers hang on the port
set enable_net [port_net scan_en]
set loads [lmap inst [insts_of_master SDF*] {$inst findITerm SE}]
foreach iterm [$enable_net getITerms] {
    lappend loads $iterm
}

set cluster_size 24
set bins_per_side [expr {max(1, int(ceil(sqrt([llength $loads] / double($cluster_size)))))}]
set die [$block getDieArea]
set bin_width  [expr {([$die xMax] - [$die xMin]) / $bins_per_side + 1}]
set bin_height [expr {([$die yMax] - [$die yMin]) / $bins_per_side + 1}]

array unset cluster
foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set key [expr {$x / $bin_width}],[expr {$y / $bin_height}]
    lappend cluster($key) $iterm
}

set buffer_master [[ord::get_db] findMaster $env(SCAN_EN_BUFFER)]
set buffer_count 0
foreach key [lsort [array names cluster]] {
    set members $cluster($key)
    for {set start 0} {$start < [llength $members]} {incr start $cluster_size} {
        set group [lrange $members $start [expr {$start + $cluster_size - 1}]]
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set name "scan_en_buffer_$buffer_count"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set leaf_net [odb::dbNet_create $block "scan_en_leaf_$buffer_count"]
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $leaf_net
        }
        [$buffer findITerm Y] connect $leaf_net
        [$buffer findITerm A] connect $enable_net
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        incr buffer_count
    }
}
puts "scan_stitch: scan_en drives $buffer_count buffers of $env(SCAN_EN_BUFFER)"
