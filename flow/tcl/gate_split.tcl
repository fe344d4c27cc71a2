# ----------------------------------------------------------------------
# gate_split.tcl : clock gates split by the location of their flops
# ----------------------------------------------------------------------

# A gate whose flops spread wider than GATE_SPLIT_SPAN in either direction
# gets a copy for each group of them, beside the group. The gated branch
# then stays local, and the distance is carried by the free tree, which
# the builder balances. Every copy takes the gate's own enable and test
# enable nets.
set split_span  $env(GATE_SPLIT_SPAN)
set split_least $env(GATE_SPLIT_LEAST)
set block       [ord::get_db_block]

proc sink_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halves along the wider side at the median until each group fits
proc split_sinks {sinks} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign [sink_point $sink] x y
        lappend xs $x
        lappend ys $y
    }
    set width  [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
    set height [microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {($width <= $::split_span && $height <= $::split_span) || [llength $sinks] < 2 * $::split_least} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed {}
    foreach sink $sinks {
        lappend keyed [list [lindex [sink_point $sink] $axis] $sink]
    }
    set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 $half-1]] [split_sinks [lrange $sorted $half end]]]
}

proc group_center {sinks} {
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        lassign [sink_point $sink] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

set gates_split 0
set copies      0
foreach gate [insts_of_master ICG*] {
    set output [$gate findITerm GCLK]
    set net    [$output getNet]
    if {$net eq "NULL"} {
        continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lappend sinks $iterm
    }
    if {[llength $sinks] == 0} {
        continue
    }
    set groups [split_sinks $sinks]

    # The gate stays with the first group and copies take the rest
    set master [$gate getMaster]
    set index  0
    foreach group $groups {
        if {$index == 0} {
            set cell $gate
        } else {
            set cell [odb::dbInst_create $block $master "[$gate getName]_split_$index"]
            foreach pin {CLK ENA SE} {
                [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set group_net [odb::dbNet_create $block "[$net getName]_split_$index"]
            $group_net setSigType CLOCK
            [$cell findITerm GCLK] connect $group_net
            foreach sink $group {
                $sink disconnect
                $sink connect $group_net
            }
            incr copies
        }
        lassign [group_center $group] x y
        $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $cell setPlacementStatus PLACED
        incr index
    }
    if {$index > 1} {
        incr gates_split
    }
}
puts "gate_split: $gates_split clock gates split, $copies copies beside their flops"
detailed_placement
