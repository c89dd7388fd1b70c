set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set layer [[[ord::get_db] getTech] findLayer $::env(PIN_LAYER)]
set width [expr {double([$layer getWidth]) / $dbu}]
set length [expr {4 * $width}]

# pin tracks clear of the supply straps
set grid [$block findTrackGrid $layer]
lassign $::env(PDN_STRAP_M5) strap_width strap_spacing strap_pitch strap_offset
set clearance [expr {$width / 2 + 2 * [$layer getSpacing] / double($dbu)}]
set strap_span [expr {2 * $strap_width + $strap_spacing}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set tracks {}
foreach x_dbu [$grid getGridX] {
  set x [expr {double($x_dbu) / $dbu}]
  if { $x < $core_left + 1.0 || $x > $core_right - 1.0 } {
    continue
  }
  set phase [expr {fmod($x - $core_left - $strap_offset, $strap_pitch)}]
  if { $phase < 0 } {
    set phase [expr {$phase + $strap_pitch}]
  }
  if { $phase < $strap_span + $clearance || $phase > $strap_pitch - $clearance } {
    continue
  }
  lappend tracks $x
}

proc bus_bits { name width } {
  set bits {}
  for { set bit [expr {$width - 1}] } { $bit >= 0 } { incr bit -1 } {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# places pins in order, west to east, spread evenly over the tracks
proc place_row { pins tracks y width length } {
  set count [llength $pins]
  set slots [llength $tracks]
  if { $count > $slots } {
    error "pins: $count pins for $slots free tracks"
  }
  set index 0
  foreach pin $pins {
    set slot [expr {int(($index + 0.5) * $slots / $count)}]
    place_pin -pin_name $pin -layer $::env(PIN_LAYER) \
      -location [list [lindex $tracks $slot] $y] \
      -pin_size [list $width $length] -force_to_die_boundary
    incr index
  }
}

# mac pins on the south edge
set south {mac_clk mac_rst_n}
foreach stream {rx tx} {
  lappend south mac_${stream}_valid mac_${stream}_ready
  lappend south {*}[bus_bits mac_${stream}_sof 3]
  lappend south {*}[bus_bits mac_${stream}_eof 3]
  lappend south mac_${stream}_half
  lappend south {*}[bus_bits mac_${stream}_data 64]
}
place_row $south $tracks [expr {double([$die yMin]) / $dbu + $length / 2}] $width $length

# everything else on the north edge, core_clk in the middle
set north_top [expr {double([$die yMax]) / $dbu - $length / 2}]
set middle [expr {[llength $tracks] / 2}]
place_row core_clk [lrange $tracks $middle $middle] $north_top $width $length
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { $name ni $south && $name != "core_clk" && [$bterm getSigType] == "SIGNAL" } {
    lappend north $name
  }
}
set north [lsort -dictionary $north]
set tracks [lreplace $tracks [expr {$middle - 2}] [expr {$middle + 2}]]
place_row $north $tracks $north_top $width $length
