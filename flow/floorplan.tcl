source flow/settings.tcl
source flow/checks.tcl
load_stage $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA FROM SYNTHESIS
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
# The box is the outline of the RTL freeze, 3,278.88 by 2,341.92 um: the die-area goal of the
# specification (Floorplan, Outline). It was derived at the freeze from the synthesized cell
# area at 46% utilization of the L core, counting cells, taps and macros; the later RTL change
# C7 added 2.5% of cell area, so the utilization that this box gives is reported below.
set outline_width 3278.88
set outline_height 2341.92
set tap_share 0.02
set notch_width 0.40
set notch_height 0.45

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]

# Whole rows and sites inside the outline.
set rows [expr {int(($outline_height - 2 * $margin_y) / $row_height + 1e-6)}]
set die_height [expr {$rows * $row_height + 2 * $margin_y}]
set sites [expr {int(($outline_width - 2 * $margin_x) / $site_width + 1e-6)}]
set die_width [expr {$sites * $site_width + 2 * $margin_x}]

# Notch corner on the row and site grid of the core.
set notch_rows [expr {round(((1 - $notch_height) * $die_height - 2 * $margin_y) / $row_height)}]
set notch_y [expr {$margin_y + $notch_rows * $row_height + $margin_y}]
set notch_sites [expr {round(((1 - $notch_width) * $die_width - 2 * $margin_x) / $site_width)}]
set notch_x [expr {$margin_x + $notch_sites * $site_width + $margin_x}]

set die [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_right [expr {$die_width - $margin_x}]
set core_top [expr {$die_height - $margin_y}]
set core_notch_x [expr {$notch_x - $margin_x}]
set core_notch_y [expr {$notch_y - $margin_y}]
set core [list $margin_x $margin_y $core_right $margin_y $core_right $core_notch_y \
              $core_notch_x $core_notch_y $core_notch_x $core_top $margin_x $core_top]

initialize_floorplan -site [$site getName] -die_area $die -core_area $core
source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl

# NOTCH
# The die and core are drawn as the L, which the row, tap, grid and pin steps follow. The router
# works on the bounding box, so every routing layer is also blocked over the notch.
set tech [ord::get_db_tech]
foreach layer_name {li1 met1 met2 met3 met4 met5} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] \
        [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
        [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
}

set core_polygon_area [expr {($core_right - $margin_x) * ($core_top - $margin_y) \
                             - ($core_right - $core_notch_x) * ($core_top - $core_notch_y)}]
set utilization [expr {($cell_area + $macro_area * (1 - $tap_share)) / $core_polygon_area + $tap_share}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, L core %.0f um2, utilization %.1f%%" \
          $cell_area $macro_area $core_polygon_area [expr {100 * $utilization}]]
puts [format "Floorplan: die %.2f x %.2f um, notch corner (%.2f, %.2f)" \
          $die_width $die_height $notch_x $notch_y]

check_constraints
save_stage $::env(STAGE_OUTPUT)
