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
# The outline is frozen: the die and its margin come from the settings,
# and the synthesized area is only reported against them. Flops are
# counted at the size of their scan twin, which replaces them before
# placement.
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

set site       [find_site $env(SITE_NAME)]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set margin     $env(CORE_MARGIN)
set die_width  $env(DIE_WIDTH)
set die_height $env(DIE_HEIGHT)

set core_width  [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
foreach {size pitch} [list $core_width $site_width $core_height $row_height $margin $row_height] {
    if {abs($size / $pitch - round($size / $pitch)) > 1e-6} {
        error "floorplan: $size um is off the grid of $pitch um"
    }
}

set core_area [expr {$core_width * $core_height}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %.0f um2" \
          $die_width $die_height $core_width $core_height $core_area]
puts [format "floorplan: synthesized cells %.0f um2 and macros %.0f um2, %.1f%% of the core" \
          $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "floorplan: frozen design %.0f um2, %.1f%% of the core" \
          $env(FROZEN_AREA) [expr {100.0 * $env(FROZEN_AREA) / $core_area}]]

initialize_floorplan \
    -site      $env(SITE_NAME) \
    -die_area  [list 0 0 $die_width $die_height] \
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
