# SRAM row along the north edge of the core
# Pins are on the west edge in R0 and on the east edge in MY. Pin edges face each other across
# shared channels: ctx0 and ctx1, enc and dec, then twk alone, then ctx2 and ctx3. Backs abut.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc sram_named {block pattern} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "fakeram7_*" [[$inst getMaster] getName]]
        && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 4 "no SRAM instance matches $pattern"
}

set row {}
foreach {pattern orientation channel_after} {
  *u_ctx0*    MY 1
  *u_ctx1*    R0 0
  *enc_ram*   MY 1
  *dec_ram*   R0 1
  *twk_ram*   R0 0
  *u_ctx2*    MY 1
  *u_ctx3*    R0 0
} {
  lappend row [list [sram_named $block $pattern] $orientation $channel_after]
}

# the width left over is shared equally by the four channels
# Every left edge is on the M5 pitch, which costs up to one pitch a macro.
set pitch 0.048
set sram_width 0.0
foreach entry $row {
  set sram_width [expr {$sram_width + [[[lindex $entry 0] getMaster] getWidth] / double($dbu)}]
}
set core_width [expr {[$core dx] / double($dbu)}]
set channel [expr {floor(($core_width - $sram_width - [llength $row] * $pitch) / 4 / $pitch) * $pitch}]
if {$channel < 10.0} {
  utl::error FLW 5 [format "SRAM channels of %.2f um are under 10 um" $channel]
}
puts [format "SRAM channels %.2f um" $channel]

set x [expr {ceil([$core xMin] / double($dbu) / $pitch) * $pitch}]
set core_top [expr {[$core yMax] / double($dbu)}]
foreach entry $row {
  lassign $entry inst orientation channel_after
  set master [$inst getMaster]
  set y [expr {$core_top - [$master getHeight] / double($dbu)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  set x [expr {ceil(($x + [$master getWidth] / double($dbu)) / $pitch) * $pitch + $channel_after * $channel}]
}
