source $::env(PROJECT_DIR)/flow/scripts/scan_swap.tcl

# areas from the netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
set sram_width 0.0
set sram_height 0.0
set partition_master ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[$master getName] eq "fpe_port"} {
    set partition_master $master
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + $width * $height}]
    set sram_width [expr {$sram_width + $width}]
    set sram_height [expr {max($sram_height, $height)}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
if {$partition_master eq ""} {
  utl::error FLW 1 "no fpe_port instance in the netlist"
}
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]

# core area
# The top's own cells and SRAMs fill 52% of the core outside the partitions.
set partition_channel $::env(PARTITION_CHANNEL)
set sram_channel 10.0
set buffer_strip $::env(BUFFER_STRIP)
set strip 12.0
set utilization 0.52
set aspect 1.2
set outside_area [expr {($cell_area + $sram_area) / $utilization}]
set core_area [expr {4 * $partition_width * $partition_height + $outside_area}]
set core_height [expr {sqrt($core_area / $aspect)}]
set core_width [expr {$core_area / $core_height}]

# the four partitions side by side and the SRAM row with four pin channels set the narrowest core,
# and the partitions with the MAC pin buffers under them, the logic strip and the SRAMs the lowest
set least_width [expr {max(4 * $partition_width + 3 * $partition_channel, $sram_width + 4 * $sram_channel)}]
if {$core_width < $least_width} {
  set core_width $least_width
  set core_height [expr {$core_area / $core_width}]
}
set least_height [expr {$buffer_strip + $partition_height + $strip + $sram_height}]
if {$core_height < $least_height} {
  set core_height $least_height
}

# rows of 0.27 um and a width on the site and M5 grids
# The core's top edge also lies on the 48 nm M4 pitch, since the SRAMs
# abut it and their pins meet M4 tracks only then (run T6 found no access to
# any SRAM pin); that takes a row count of 8k + 4.
# Of the grid points around the exact core, the smallest that stays at or
# under 52% is taken. Rounding both sides up took the top to 51.6% and past
# the die outline held since the RTL freeze once the partition had grown.
set margin 1.08
set rows [expr {int(floor($core_height / 0.27 + 1e-9))}]
while { (1080 + 270 * $rows) % 48 != 0 } {
  incr rows -1
}
set chosen {}
foreach width [list [expr {floor($core_width / 0.432 + 1e-9) * 0.432}] [expr {ceil($core_width / 0.432 - 1e-9) * 0.432}]] {
  foreach count [list $rows [expr {$rows + 8}]] {
    set height [expr {$count * 0.27}]
    if { $width < $least_width || $height < $least_height } {
      continue
    }
    set fill [expr {($cell_area + $sram_area) / ($width * $height - 4 * $partition_width * $partition_height)}]
    if { $fill <= $utilization && ($chosen eq {} || $width * $height < [lindex $chosen 0] * [lindex $chosen 1]) } {
      set chosen [list $width $height]
    }
  }
}
if { $chosen eq {} } {
  set chosen [list [expr {ceil($core_width / 0.432 - 1e-9) * 0.432}] [expr {($rows + 8) * 0.27}]]
}
lassign $chosen core_width core_height
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

set top_utilization [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height - 4 * $partition_width * $partition_height)}]
puts [format "top cells %.1f um2, SRAMs %.1f um2, partition %.3f x %.3f um" $cell_area $sram_area $partition_width $partition_height]
puts [format "die %.3f x %.3f um, top utilization %.1f%%" $die_width $die_height $top_utilization]
