set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set pin_size {0.024 0.240}

# mac pins straight below the partition pins that they feed, so port i sits under u_port<i>
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fpe_port"} {
    continue
  }
  regexp {(\d+)$} [$inst getName] -> port
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regsub {^mac_(clk|rst_n)$} $name "mac_\\1$port" top_name]
        && ![regsub {^mac_} $name "mac${port}_" top_name]} {
      continue
    }
    set x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $top_name -layer M5 -location [list $x 0] -pin_size $pin_size -force_to_die_boundary
  }

  # each partition's own scan pins above it on the north edge
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp {^scan_(in|out)\[(\d)\]$} $name -> direction bit]} {
      continue
    }
    set top_name "scan_$direction\[[expr {5 * $port + $bit}]\]"
    set x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $top_name -layer M5 -location [list $x $die_top] -pin_size $pin_size -force_to_die_boundary
  }
}

# clock at the centre of the north edge, test and reset pins to the west of it, the ring to the east
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set pitch 0.384
set x [expr {round($centre / 0.048) * 0.048}]
place_pin -pin_name core_clk -layer M5 -location [list $x $die_top] -pin_size $pin_size -force_to_die_boundary

set west {core_rst_n test_mode scan_en}
foreach bit {20 21 22 23 24} {
  lappend west "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set east {ring_clk ring_rst_n ring_in_valid ring_in_start}
for {set bit 15} {$bit >= 0} {incr bit -1} {
  lappend east "ring_in_data\[$bit\]"
}
lappend east ring_out_valid ring_out_start
for {set bit 15} {$bit >= 0} {incr bit -1} {
  lappend east "ring_out_data\[$bit\]"
}
set offset $pitch
foreach name $west {
  place_pin -pin_name $name -layer M5 -location [list [expr {$x - $offset}] $die_top] -pin_size $pin_size -force_to_die_boundary
  set offset [expr {$offset + $pitch}]
}
set offset $pitch
foreach name $east {
  place_pin -pin_name $name -layer M5 -location [list [expr {$x + $offset}] $die_top] -pin_size $pin_size -force_to_die_boundary
  set offset [expr {$offset + $pitch}]
}

# every port must have been placed above
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 3 "port [$bterm getName] has no place"
  }
}
