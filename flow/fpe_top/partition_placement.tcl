# partitions along the south edge of the core, port 0 at the west
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fpe_port"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != 4} {
  utl::error FLW 2 "expected four fpe_port instances, found [llength $partitions]"
}

set master [[$block findInst [lindex $partitions 0]] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set channel $::env(PARTITION_CHANNEL)
set row_width [expr {4 * $width + 3 * $channel}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set left [expr {$core_left + ($core_width - $row_width) / 2}]

# a strip of rows under the partitions holds the MAC pin buffers
set strip $::env(BUFFER_STRIP)
set bottom [expr {[$core yMin] / double($dbu) + $strip}]

# each origin on the M5 pitch keeps the partition's pins on the top's tracks
set pitch 0.048
foreach name $partitions {
  set x [expr {round($left / $pitch) * $pitch}]
  place_macro -macro_name $name -location [list $x $bottom] -orientation R0 -exact
  set left [expr {$left + $width + $channel}]
}

# no rows beside the partitions, so the channels between them carry only wires
set band_bottom [expr {round(($bottom - $::env(MACRO_ROWS_HALO_Y)) * $dbu)}]
set band_top [expr {round(($bottom + [$master getHeight] / double($dbu) + $::env(MACRO_ROWS_HALO_Y)) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $band_bottom && [$box yMin] < $band_top} {
    odb::dbRow_destroy $row
  }
}
