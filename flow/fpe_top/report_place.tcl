source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_ODB)
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# setup slack by clock at the slow corner
# Each search frees the paths of the one before, so every figure is taken at once.
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set worst ""
  foreach path [find_timing_paths -path_group $name -path_delay max -group_path_count 1] {
    set worst [sta::time_sta_ui [$path slack]]
  }
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_group $name -path_delay max -slack_max 0 \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
    incr count
  }
  if {$worst eq ""} {
    puts [format "setup %-10s no constrained path" $name]
  } else {
    puts [format "setup %-10s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $name $worst $total $count]
  }
}

# worst path of each clock
report_checks -path_delay max -group_path_count 1 -digits 1

# the top's own cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set buffers 0
set flops 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set partition_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {$name eq "fpe_port"} {
    set partition_area [expr {$partition_area + $area}]
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(BUF|INV|HB)} $name]} {
    incr buffers
  }
  if {[regexp {^(SDF|DFF|ICG)} $name]} {
    incr flops
  }
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set outside [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $partition_area}]
puts [format "top cells %d (buffers and inverters %d, flops and gates %d), SLVT %.1f%%" \
  $cells $buffers $flops [expr {100.0 * $slvt / $cells}]]
puts [format "top cell area %.1f um2, SRAM area %.1f um2" $cell_area $macro_area]
puts [format "utilization outside the partitions %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $outside}]]
puts [format "die %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
