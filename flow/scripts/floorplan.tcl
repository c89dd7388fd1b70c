source [file join [file dirname [info script]] scan_swap.tcl]

# core from the scan netlist's cell area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if { $found != "NULL" } {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {$cell_area * 100.0 / $::env(FLOORPLAN_UTILIZATION)}]
set core_width [expr {sqrt($core_area / $::env(FLOORPLAN_ASPECT))}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]

set margin $::env(FLOORPLAN_MARGIN)
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" \
  [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "floorplan: %.1f um2 of cells, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $core_width $core_height \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
