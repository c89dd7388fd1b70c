set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

foreach name {TOP_ODB TOP_CONFIG} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL $name names no file"
    exit 1
  }
}
read_db $::env(TOP_ODB)
set stage [file tail $::env(TOP_ODB)]
set placed [expr {![string match 2_* $stage]}]
set legal [regexp {^(3_5|3_place|[4-6]_)} $stage]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

# flow settings
set config [read [open $::env(TOP_CONFIG)]]
proc setting {name} {
  global config
  if {![regexp -line "^export $name\\s*\\??=\\s*(.*)$" $config -> value]} {
    fail "config.mk does not set $name"
    return ""
  }
  string trim $value
}
foreach {name wanted} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 PLATFORM asap7} {
  if {[setting $name] ne $wanted} {
    fail "$name is '[setting $name]', not $wanted"
  }
}

# die and core
set aspect [expr {double([$die dx]) / [$die dy]}]
if {$aspect < 1.1 || $aspect > 1.3} {
  fail [format "die aspect %.2f is not about 1.2" $aspect]
}
puts [format "die %.3f x %.3f um, aspect %.2f" [um [$die dx]] [um [$die dy]] $aspect]

# instances by kind
set partitions {}
set srams {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fpe_port"} {
    lappend partitions [list [$inst getName] $inst]
  } elseif {[$master isBlock]} {
    lappend srams $inst
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set partitions [lmap entry [lsort -dictionary -index 0 $partitions] {lindex $entry 1}]

# partitions along the south edge, port 0 at the west, 8 to 12 um apart
if {[llength $partitions] != 4} {
  fail "[llength $partitions] fpe_port instances, not 4"
}
set previous ""
set partition_area 0.0
foreach inst $partitions {
  set box [$inst getBBox]
  set partition_area [expr {$partition_area + [um [$box getDX]] * [um [$box getDY]]}]
  if {[$inst getOrient] ne "R0"} {
    fail "[$inst getName] is [$inst getOrient], not R0"
  }
  if {[$box yMin] - [$core yMin] > 3 * $dbu} {
    fail "[$inst getName] does not stand on the south edge of the core"
  }
  if {$previous ne ""} {
    set channel [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
    if {$channel < 7.9 || $channel > 12.0} {
      fail [format "channel of %.2f um west of %s" $channel [$inst getName]]
    }
  }
  set previous $inst
}

# SRAMs in one row on the north edge, pin edges across channels of 10 um or more
if {[llength $srams] != 7} {
  fail "[llength $srams] SRAMs, not 7"
}
set row {}
foreach inst $srams {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    fail "[$inst getName] is [$inst getOrient], not R0 or MY"
  }
  if {[$box yMax] != [$core yMax]} {
    fail "[$inst getName] is not flush with the north edge of the core"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
    fail "[$inst getName] leaves the core"
  }
  lappend row [list [$box xMin] $inst]
}
set row [lmap entry [lsort -integer -index 0 $row] {lindex $entry 1}]
set order [lmap inst $row {
  regexp {(u_ctx\d|enc_ram|dec_ram|twk_ram)} [$inst getName] -> label
  set label
}]
if {[lrange $order 0 1] ne {u_ctx0 u_ctx1} || [lrange $order 5 6] ne {u_ctx2 u_ctx3}
    || [lsort [lrange $order 2 4]] ne {dec_ram enc_ram twk_ram}} {
  fail "SRAM row is $order"
}
for {set i 0} {$i < [llength $row]} {incr i} {
  set inst [lindex $row $i]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set neighbour [expr {$i > 0 ? [[[lindex $row [expr {$i - 1}]] getBBox] xMax] : [$core xMin]}]
    set channel [um [expr {[$box xMin] - $neighbour}]]
  } else {
    set neighbour [expr {$i < [llength $row] - 1 ? [[[lindex $row [expr {$i + 1}]] getBBox] xMin] : [$core xMax]}]
    set channel [um [expr {$neighbour - [$box xMax]}]]
  }
  if {$channel < 10.0} {
    fail [format "pin edge of %s faces a channel of %.2f um" [lindex $order $i] $channel]
  }
}

# no two macros overlap
set macros [concat $partitions $srams]
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[$first getName] overlaps [$second getName]"
    }
  }
}

# utilization of the top's own cells and SRAMs outside the partitions, judged at the floorplan
set sram_area 0.0
foreach inst $srams {
  set sram_area [expr {$sram_area + [um [[$inst getBBox] getDX]] * [um [[$inst getBBox] getDY]]}]
}
set outside [expr {[um [$core dx]] * [um [$core dy]] - $partition_area}]
set utilization [expr {100.0 * ($cell_area + $sram_area) / $outside}]
puts [format "utilization outside the partitions %.1f%%" $utilization]
if {!$placed && abs($utilization - 52.0) > 2.0} {
  fail [format "utilization %.1f%% at the floorplan, not 52%%" $utilization]
}

# keep-outs: no rows beside the partitions or under a macro
set band [[lindex $partitions 0] getBBox]
foreach row_object [$block getRows] {
  set box [$row_object getBBox]
  if {[$box yMin] < [$band yMax] && [$box yMax] > [$band yMin]} {
    fail "row [$row_object getName] lies beside the partitions"
  }
  foreach inst $srams {
    set macro [$inst getBBox]
    if {[$box xMin] < [$macro xMax] && [$macro xMin] < [$box xMax] && [$box yMin] < [$macro yMax] && [$macro yMin] < [$box yMax]} {
      fail "row [$row_object getName] runs under [$inst getName]"
    }
  }
}

# pins: MAC groups under their partitions in the interface order, the rest on the north edge
proc pin_box {bterm} {
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    return ""
  }
  return [lindex [[lindex $pins 0] getBoxes] 0]
}
set stream {valid ready sof[2] sof[1] sof[0] eof[2] eof[1] eof[0] half}
for {set bit 63} {$bit >= 0} {incr bit -1} {
  lappend stream "data\[$bit\]"
}
foreach inst $partitions {
  regexp {(\d+)$} [$inst getName] -> port
  set wanted [list mac_clk$port mac_rst_n$port]
  foreach direction {rx tx} {
    foreach name $stream {
      lappend wanted "mac${port}_${direction}_$name"
    }
  }
  set found {}
  set span [$inst getBBox]
  foreach name $wanted {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [set box [pin_box $bterm]] eq ""} {
      fail "port $name is missing or not placed"
      continue
    }
    if {[$box yMin] != [$die yMin]} {
      fail "port $name is not on the south edge"
    }
    if {[$box xMin] < [$span xMin] || [$box xMax] > [$span xMax]} {
      fail "port $name is not under [$inst getName]"
    }
    lappend found [list [$box xMin] $name]
  }
  if {[lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}] ne $wanted} {
    fail "MAC pins of port $port are not in the interface order"
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [string match mac* $name]} {
    continue
  }
  set box [pin_box $bterm]
  if {$box eq ""} {
    fail "port $name is not placed"
  } elseif {[$box yMax] != [$die yMax]} {
    fail "port $name is not on the north edge"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        fail "port [$bterm getName] is above M7"
      }
    }
  }
}
set clock_box [pin_box [$block findBTerm core_clk]]
if {abs([$clock_box xMin] + [$clock_box xMax] - [$die xMin] - [$die xMax]) > 2 * $dbu} {
  fail "core_clk is not at the centre of the north edge"
}

# supplies: every supply pin on its net, and each net a connected grid with M8 and M9 straps
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no supply net $name"
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach layer {M8 M9} {
    if {![dict exists $layers $layer]} {
      fail "$name has no straps on $layer"
    }
  }
  # until detailed placement the cells stand off the rows, so only the rails and macros are judged
  if {[catch {check_power_grid -net $name {*}[expr {$legal ? "" : "-floorplanning"}]} message]} {
    fail "$name grid: $message"
  }
}

# regional gates, once placed
proc gate {block pattern} {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  return ""
}
if {$placed} {
  foreach inst $partitions {
    regexp {(\d+)$} [$inst getName] -> port
    set cell [gate $block "u_cg_port$port*"]
    if {$cell eq ""} {
      fail "no gate u_cg_port$port"
      continue
    }
    set box [$cell getBBox]
    set span [$inst getBBox]
    if {[$box xMin] < [$span xMin] || [$box xMax] > [$span xMax] || [$box yMin] < [$span yMax]
        || [$box yMin] > [$span yMax] + 10 * $dbu} {
      fail "u_cg_port$port is not above [$inst getName]"
    }
  }
  foreach pattern {u_cg_ctx0* u_cg_ctx1* u_cg_ctx2* u_cg_ctx3* u_cg_keys* u_cg_ring*} {
    set cell [gate $block $pattern]
    if {$cell eq "" || ![$cell isFixed]} {
      fail "$pattern is missing or not placed by script"
    }
  }

  # scan chains 20 to 24 stitched between their own ports
  foreach bit {20 21 22 23 24} {
    foreach direction {in out} {
      set net [[$block findBTerm "scan_$direction\[$bit\]"] getNet]
      set flops 0
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            incr flops
          }
        }
      }
      if {$flops == 0} {
        set next [expr {$direction eq "in" ? "first" : "last"}]
        fail "scan_$direction\[$bit\] reaches no $next flop of its chain"
      }
    }
  }
}

if {$failures} {
  puts "check_floorplan_top: $failures failed"
  exit 1
}
puts "check_floorplan_top: passed"
