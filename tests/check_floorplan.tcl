set passed 0
set failed 0

proc check { name ok detail } {
  if { $ok } {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc finish { } {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

proc um { value } {
  return [expr {double($value) / $::dbu}]
}


# net before any buffers and clock gates
# A long wire to an output port gets repeaters, so the chain's last flop is
# found by going back through buffers from the port's own net.
proc port_source { net } {
  for { set step 0 } { $step < 100 } { incr step } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return $net
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

proc source_net { net } {
  for { set step 0 } { $step < 100 && $net != "NULL" } { incr step } {
    if { [llength [$net getBTerms]] } {
      return $net
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return $net
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^ICG} $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return $net
    }
  }
  return $net
}

# a clock gate's test enable is the OR of scan_en and test_mode
proc opened_in_test { gate scan_enable test_mode } {
  set net [source_net [[$gate findITerm SE] getNet]]
  if { $net == "NULL" || [$net getFirstOutput] == "NULL" } {
    return 0
  }
  set inst [[$net getFirstOutput] getInst]
  if { ![regexp {^OR2} [[$inst getMaster] getName]] } {
    return 0
  }
  set inputs [lsort [list [[source_net [[$inst findITerm A] getNet]] getId] \
    [[source_net [[$inst findITerm B] getNet]] getId]]]
  return [expr {$inputs eq [lsort [list [$scan_enable getId] [$test_mode getId]]]}]
}

proc reaches { net root } {
  set found [source_net $net]
  return [expr {$found != "NULL" && [$found getId] == [$root getId]}]
}

# inputs
foreach name {PORT_RESULTS PORT_CONFIG} {
  if { ![info exists ::env($name)] } {
    check inputs 0 "$name is not set"
    finish
  }
}
set settings {}
if { [catch { open $::env(PORT_CONFIG) } config] } {
  check inputs 0 "cannot read $::env(PORT_CONFIG)"
  finish
}
foreach line [split [read $config] "\n"] {
  if { [regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> key value] } {
    dict set settings $key [string trim $value]
  }
}
close $config
foreach key {FLOORPLAN_UTILIZATION FLOORPLAN_ASPECT MAX_ROUTING_LAYER PIN_LAYER PDN_STRAP_M5 SCAN_CHAINS SCAN_NOT_LAST} {
  if { ![dict exists $settings $key] } {
    check settings 0 "$key is missing from the flow configuration"
    finish
  }
}
foreach stage {2_1_floorplan 3_place} {
  if { ![file readable $::env(PORT_RESULTS)/$stage.odb] } {
    check inputs 0 "cannot read $stage.odb"
    finish
  }
}

# settings against the targets
check settings [expr {[dict get $settings FLOORPLAN_UTILIZATION] == 52}] \
  "floorplan utilization set to [dict get $settings FLOORPLAN_UTILIZATION]%, target 52%"
check settings [expr {[dict get $settings MAX_ROUTING_LAYER] eq "M6"}] \
  "top routing layer [dict get $settings MAX_ROUTING_LAYER], target M6"

# utilization at floorplan, cells over core
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(PORT_RESULTS)/2_1_floorplan.odb
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
check utilization [expr {abs($utilization - 52.0) <= 1.0}] \
  [format "%.1f%% of the core at floorplan, target 52%% within 1 point" $utilization]
set aspect [expr {double([$core dy]) / [$core dx]}]
check aspect [expr {abs($aspect - [dict get $settings FLOORPLAN_ASPECT]) <= 0.05 && $aspect > 1.0}] \
  [format "core %.2f x %.2f um, height over width %.2f" [um [$core dx]] [um [$core dy]] $aspect]
odb::dbDatabase_destroy $floorplan

# placed design
read_db $::env(PORT_RESULTS)/3_place.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]

# keep-outs
set outside {}
set macros {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] } {
    lappend macros [$inst getName]
  }
  if { [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] \
         || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax] } {
    lappend outside [$inst getName]
  }
}
check keep-outs [expr {[llength $outside] == 0}] "[llength $outside] cells outside the core [lrange $outside 0 4]"
check keep-outs [expr {[llength $macros] == 0}] "[llength $macros] macros in the partition"
check keep-outs [expr {[llength [$block getBlockages]] == 0}] "[llength [$block getBlockages]] placement blockages"

# pin sides and order
proc bus_bits { name width } {
  set bits {}
  for { set bit [expr {$width - 1}] } { $bit >= 0 } { incr bit -1 } {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
set south {mac_clk mac_rst_n}
foreach stream {rx tx} {
  lappend south mac_${stream}_valid mac_${stream}_ready
  lappend south {*}[bus_bits mac_${stream}_sof 3]
  lappend south {*}[bus_bits mac_${stream}_eof 3]
  lappend south mac_${stream}_half
  lappend south {*}[bus_bits mac_${stream}_data 64]
}
set south_found {}
set misplaced {}
set wrong_layer {}
set pin_boxes {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] != "SIGNAL" } {
    continue
  }
  set pins [$bterm getBPins]
  if { [llength $pins] != 1 } {
    lappend misplaced "$name (no pin)"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  lappend pin_boxes $box
  if { [[$box getTechLayer] getName] ne [dict get $settings PIN_LAYER] } {
    lappend wrong_layer $name
  }
  if { $name in $south } {
    if { [$box yMin] != [$die yMin] } {
      lappend misplaced $name
    }
    lappend south_found [list [$box xMin] $name]
  } elseif { [$box yMax] != [$die yMax] } {
    lappend misplaced $name
  }
  if { $name eq "core_clk" } {
    set clock_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  }
}
check pin-sides [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] pins off their edge (MAC pins south, all others north) [lrange $misplaced 0 4]"
check pin-layer [expr {[llength $wrong_layer] == 0}] \
  "[llength $wrong_layer] pins off [dict get $settings PIN_LAYER] [lrange $wrong_layer 0 4]"
set order [lmap pin [lsort -integer -index 0 $south_found] { lindex $pin 1 }]
check pin-order [expr {$order eq $south}] "[llength $order] of [llength $south] MAC pins in interface order, west to east"
set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
check pin-sides [expr {abs($clock_x - $centre) <= 0.05 * [$die dx]}] \
  [format "core_clk %.2f um from the north edge's centre" [um [expr {abs($clock_x - $centre)}]]]

# pins clear of the supply straps
set clashes 0
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] } {
        continue
      }
      foreach box $pin_boxes {
        if { [$wire getTechLayer] == [$box getTechLayer] \
               && [$wire xMax] > [$box xMin] && [$wire xMin] < [$box xMax] \
               && [$wire yMax] > [$box yMin] && [$wire yMin] < [$box yMax] } {
          incr clashes
        }
      }
    }
  }
}
check keep-outs [expr {$clashes == 0}] "$clashes signal pins overlap a supply strap"

# routing layers
set top_level [[$tech findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
set high {}
set supply_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [expr {[$wire isVia] ? "NULL" : [$wire getTechLayer]}]
      if { $layer != "NULL" && [$layer getRoutingLevel] > $top_level } {
        lappend high [$net getName]
      }
    }
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    lappend high "[$net getName] (signal wire)"
  }
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
check layers [expr {[llength $high] == 0}] "[llength [lsort -unique $high]] nets above [dict get $settings MAX_ROUTING_LAYER] or routed before placement ends"
check layers [expr {[lsort [dict keys $supply_layers]] eq {M5 M6}}] "supply pins on [lsort [dict keys $supply_layers]], target M5 and M6"

# scan flops, enables and gates
set scan_enable [[$block findBTerm scan_en] getNet]
set test_mode [[$block findBTerm test_mode] getNet]
set plain {}
set loose {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^SDFH} $master] } {
    lappend scan_flops $inst
  } elseif { [regexp {^DFF} $master] && ![string match "u_*_rst.*" [$inst getName]] } {
    lappend plain [$inst getName]
  }
  if { [regexp {^SDFH} $master] } {
    set enable [[$inst findITerm SE] getNet]
    if { $enable == "NULL" || ![reaches $enable $scan_enable] } {
      lappend loose [$inst getName]
    }
  }
  if { [regexp {^ICG} $master] && ![opened_in_test $inst $scan_enable $test_mode] } {
    lappend loose [$inst getName]
  }
}
check scan-flops [expr {[llength $plain] == 0}] \
  "[llength $scan_flops] scan flops, [llength $plain] other flops outside the reset synchronizers [lrange $plain 0 4]"
check scan-enable [expr {[llength $loose] == 0}] \
  "[llength $loose] scan flops without scan_en or clock gates without scan_en or test_mode on SE [lrange $loose 0 4]"

# chains
set followers {}
foreach inst $scan_flops {
  set source [source_net [[$inst findITerm SI] getNet]]
  if { $source != "NULL" } {
    dict lappend followers [$source getId] $inst
  }
}
set visited {}
set chain_sizes {}
set chain_faults {}
dict for {clock chains} [dict get $settings SCAN_CHAINS] {
  foreach chain $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if { $scan_in == "NULL" || $scan_out == "NULL" || [$scan_in getNet] == "NULL" || [$scan_out getNet] == "NULL" } {
      lappend chain_faults "chain $chain has no ports"
      continue
    }
    set end [[port_source [$scan_out getNet]] getId]
    set net [$scan_in getNet]
    set members {}
    while { [$net getId] != $end && [llength $members] <= [llength $scan_flops] } {
      if { ![dict exists $followers [$net getId]] || [llength [dict get $followers [$net getId]]] != 1 } {
        lappend chain_faults "chain $chain breaks after [llength $members] flops"
        break
      }
      set inst [dict get $followers [$net getId]]
      lappend members $inst
      set net [[$inst findITerm QN] getNet]
    }
    foreach inst $members {
      dict incr visited [$inst getName]
      set root [source_net [[$inst findITerm CLK] getNet]]
      set root_name [expr {[llength [$root getBTerms]] ? [[lindex [$root getBTerms] 0] getName] : "?"}]
      if { $root_name ne $clock } {
        lappend chain_faults "chain $chain holds [$inst getName] on $root_name"
      }
    }
    if { [llength $members] && [string match [dict get $settings SCAN_NOT_LAST] [[lindex $members end] getName]] } {
      lappend chain_faults "chain $chain ends on the synchronizer stage [[lindex $members end] getName]"
    }
    dict lappend chain_sizes $clock [llength $members]
  }
}
set missing [expr {[llength $scan_flops] - [dict size $visited]}]
set repeated [llength [lmap {name count} $visited { if { $count > 1 } { set name } else continue }]]
check scan-chains [expr {[llength $chain_faults] == 0}] "[llength $chain_faults] faults [lrange $chain_faults 0 3]"
check scan-chains [expr {$missing == 0 && $repeated == 0}] "$missing scan flops in no chain, $repeated in more than one"
dict for {clock sizes} $chain_sizes {
  set spread [expr {[tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes]}]
  check scan-chains [expr {$spread <= 1}] "$clock chains of $sizes flops"
}

# threshold voltage mix
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
    incr cells
    if { [string match *_SL $master] } {
      incr slvt
    }
  }
}
set share [expr {100.0 * $slvt / $cells}]
check slvt [expr {$share <= 35.0}] [format "%.1f%% of %d placed cells are SLVT, limit 35%%" $share $cells]

finish
