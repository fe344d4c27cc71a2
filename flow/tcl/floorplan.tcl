# ----------------------------------------------------------------------
# floorplan.tcl : outline, macros, pins, power grid and scan swap
# ----------------------------------------------------------------------

source flow/tcl/setup.tcl

# Constraints are read by the later stages, once the scan twins carry
# the flops' names
read_verilog [file join $build_dir synth.v]
link_design $design

# ======================================================================
# Outline
# ======================================================================
# Flops are counted at the size of their scan twin, which replaces them
# before placement
set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [[ord::get_db] findMaster $twin]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set core_area [expr {($cell_area + $macro_area) / $env(CORE_UTILIZATION)}]
if {[info exists env(CORE_AREA_MIN)] && $core_area < $env(CORE_AREA_MIN)} {
    puts "floorplan: core area raised from [format %.0f $core_area] to $env(CORE_AREA_MIN) um2"
    set core_area $env(CORE_AREA_MIN)
}

set site        [find_site $env(SITE_NAME)]
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]
set margin      $env(CORE_MARGIN)

set core_width  [expr {sqrt($core_area * $env(CORE_ASPECT))}]
set core_height [expr {$core_width / $env(CORE_ASPECT)}]
set core_width  [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
          $cell_area $macro_area $core_width $core_height]

initialize_floorplan \
    -site      $env(SITE_NAME) \
    -die_area  [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

source flow/tcl/tracks.tcl
source flow/tcl/reserve.tcl

# ======================================================================
# Macros, taps and pins
# ======================================================================
source flow/tcl/macros.tcl

tapcell \
    -distance       $env(TAP_DISTANCE) \
    -tapcell_master $env(TAP_CELL) \
    -endcap_master  $env(TAP_CELL) \
    -halo_width_x   $env(MACRO_HALO) \
    -halo_width_y   $env(MACRO_HALO)

source flow/tcl/pins.tcl

# ======================================================================
# Power grid and scan flops
# ======================================================================
source flow/tcl/pdn.tcl
source flow/tcl/scan_swap.tcl

save_stage 1_floorplan
