# ----------------------------------------------------------------------
# macros.tcl : SRAM columns along the data flow, west to east
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# ======================================================================
# Macro query
# ======================================================================
# Bank k of a group is found by its master and the generate index in its
# instance name, such as u_block_buf.g_bank[5].u_ram.u_macro
proc find_bank {master_name pattern index} {
    foreach inst [insts_of_master $master_name] {
        set name [string map {\\ ""} [$inst getName]]
        if {[regexp "^${pattern}\\\[(\\d+)\\\]\\." $name -> found] && $found == $index} {
            return $inst
        }
    }
    error "macros: no $master_name instance ${pattern}\[$index\]"
}

set table_master [[ord::get_db] findMaster fakeram_256x128]
set seq_master   [[ord::get_db] findMaster fakeram_256x64]
set bank_width   [microns [$table_master getWidth]]
set bank_height  [microns [$table_master getHeight]]
set seq_height   [microns [$seq_master getHeight]]
set channel      $env(MACRO_CHANNEL)
set tier_gap     $env(MACRO_TIER_GAP)

# ======================================================================
# Strip widths
# ======================================================================
# Each bank group is two mirrored pairs with a channel between them, and
# the sequence column stands against the east edge with its pins facing
# west. What is left of the width is shared among the logic strips.
set group_width [expr {4 * $bank_width + $channel}]
set logic_width [expr {$core_x1 - $core_x0 - 2 * $group_width - $bank_width}]
array set share $env(STRIP_SHARES)

if {$logic_width < 3 * $channel || $core_y1 - $core_y0 < 2 * $bank_height + $tier_gap + $channel} {
    error "macros: the core of [expr {$core_x1 - $core_x0}] x [expr {$core_y1 - $core_y0}] um cannot hold the bank columns"
}

set site_width [microns [[find_site $env(SITE_NAME)] getWidth]]
proc on_site {x} {
    return [expr {$::core_x0 + round(($x - $::core_x0) / $::site_width) * $::site_width}]
}

set input_width  [expr {$share(input)  * $logic_width}]
set core_width   [expr {$share(core)   * $logic_width}]

set block_group_x [on_site [expr {$core_x0 + $input_width}]]
set table_group_x [on_site [expr {$block_group_x + $group_width + $core_width}]]
set seq_column_x  [on_site [expr {$core_x1 - $bank_width}]]

puts [format "macros: input strip %.1f, core strip %.1f, output strip %.1f um" \
          [expr {$block_group_x - $core_x0}] \
          [expr {$table_group_x - $block_group_x - $group_width}] \
          [expr {$core_x1 - $table_group_x - $group_width}]]

# ======================================================================
# Bank columns
# ======================================================================
# Columns 0 and 2 keep the pins on the west edge, 1 and 3 are mirrored to
# the east, so each pair stands back to back and every pin edge faces a
# strip or the pair channel. The second macro of a pair abuts the first
# exactly, off the site grid: a rounded gap of 20 nm between their M4
# obstructions breaks the spacing rule.
proc column_x {group_x column} {
    set pair_x $group_x
    if {$column >= 2} {
        set pair_x [expr {$group_x + 2 * $::bank_width + $::channel}]
    }
    return [expr {[on_site $pair_x] + ($column % 2) * $::bank_width}]
}

set column_orient {R0 MY R0 MY}

# The north tier stands a little above the south one, since the corners
# of diagonal neighbours' M4 obstructions may not touch. The gap is a
# whole number of M4 pitches, so the north pins stay on their tracks.
proc tier_y {tier} {
    return [expr {$::core_y0 + $tier * ($::bank_height + $::tier_gap)}]
}

# Block buffer: block 0 in the south tier, block 1 in the north tier
for {set bank 0} {$bank < 8} {incr bank} {
    set column [expr {$bank % 4}]
    set tier   [expr {$bank / 4}]
    set inst   [find_bank fakeram_256x128 u_block_buf.g_bank $bank]
    place_macro -macro_name [$inst getName] \
        -location [list [column_x $block_group_x $column] [tier_y $tier]] \
        -orientation [lindex $column_orient $column] -exact
}

# Match table: banks 0 to 3 in the south tier, 4 to 7 in the north tier
for {set bank 0} {$bank < 8} {incr bank} {
    set column [expr {$bank % 4}]
    set tier   [expr {$bank / 4}]
    set inst   [find_bank fakeram_256x128 u_match_table.g_bank $bank]
    place_macro -macro_name [$inst getName] \
        -location [list [column_x $table_group_x $column] [tier_y $tier]] \
        -orientation [lindex $column_orient $column] -exact
}

# Sequence banks: one column, block 0 under block 1, with the tier gap so
# that wires to the lowest pins of block 1 keep their distance from block 0
for {set slot 0} {$slot < 2} {incr slot} {
    set inst [find_bank fakeram_256x64 u_seq_encode.g_seq $slot]
    place_macro -macro_name [$inst getName] \
        -location [list $seq_column_x [expr {$core_y0 + $slot * ($seq_height + $tier_gap)}]] \
        -orientation R0 -exact
}

foreach inst [insts_of_master fakeram_*] {
    $inst setPlacementStatus FIRM
}
