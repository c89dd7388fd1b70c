source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc
estimate_parasitics -placement

# function mode, as sign-off times it
set_case_analysis 0 [get_ports {scan_en test_mode}]

# slack by clock at the slow corner
set clocks [lmap clock [all_clocks] { get_name $clock }]
foreach group $clocks {
  set ends [find_timing_paths -path_group $group -corner slow -sort_by_slack \
    -group_path_count 200000 -endpoint_path_count 1]
  if { [llength $ends] == 0 } {
    puts "setup $group: no constrained path"
    continue
  }
  set worst [get_property [lindex $ends 0] slack]
  set total 0.0
  set failing 0
  foreach end $ends {
    set slack [get_property $end slack]
    if { $slack < 0 } {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts [format "setup %-8s WNS %7.1f ps  TNS %9.1f ps  failing endpoints %d of %d" \
    $group $worst $total $failing [llength $ends]]
}
foreach corner {slow fast} {
  set end [lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack -group_path_count 1] 0]
  puts [format "hold at %s: worst %.1f ps, %s -> %s" $corner [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# cells at synthesis
set stat [open $::env(REPORTS_DIR)/synth_stat.txt]
set synth_cells 0
set synth_buffers 0
foreach line [split [read $stat] "\n"] {
  if { [regexp {^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_\S+)$} $line -> count cell] } {
    incr synth_cells $count
    if { [regexp {^(BUF|TIE)} $cell] } {
      incr synth_buffers $count
    }
  }
}
close $stat
puts "synthesis: [expr {$synth_cells - $synth_buffers}] logic cells, $synth_cells with buffers and ties"

# cells, area and threshold voltages
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
set slvt 0
set flops 0
set gates 0
set gated 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [string match *_SL $name] } {
    incr slvt
  }
  if { [regexp {^(SDF|DFF)} $name] } {
    incr flops
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if { $driver != "NULL" && [regexp {^ICG} [[[$driver getInst] getMaster] getName]] } {
      incr gated
    }
  }
  if { [regexp {^ICG} $name] } {
    incr gates
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts [format "cells %d, flops %d (%d behind clock gates), clock gates %d, cell area %.1f um2, utilization %.1f%%" \
  $cells $flops $gated $gates $area [expr {100.0 * $area / $core_area}]]
puts [format "SLVT %d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# worst paths
foreach group $clocks {
  set count [expr {[info exists ::env(REPORT_PATHS)] ? $::env(REPORT_PATHS) : 10}]
  puts "worst $group endpoints at the slow corner: slack, logic depth, start, end"
  set ends [find_timing_paths -path_group $group -corner slow -sort_by_slack \
    -group_path_count $count -endpoint_path_count 1]
  foreach end $ends {
    set depth 0
    foreach point [get_property $end points] {
      if { [get_property [get_property $point pin] direction] == "output" } {
        incr depth
      }
    }
    puts [format "  %7.1f %3d  %s -> %s" [get_property $end slack] [expr {$depth - 1}] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}
