# block-wide core_clk skew by the threshold voltage of clock cells
# Sourced by flow/scripts/swap_eco.tcl at the top, after its slew and setup
# swaps, on the routed wires' parasitics. A clock buffer or gate of another
# threshold voltage has the same footprint and pins, so no wire changes.
#
# Why: the tree stage balances the branches on a trial global route
# (flow/fpe_top/balance.tcl), which in run T17 read every register of the
# top within 455.6 to 531.4 ps and the SRAM clock pins near 446 ps. On the
# routed wires the top's registers spread from 441.4 to 543.5 ps (the key
# store's stage_tweak groups came about 28 ps later than the trial route
# read them, context region 0 about 20 ps earlier) and the SRAM clock pins
# stood from 428.3 ps, so the block-wide skew over every core_clk sink was
# 115.2 ps at the slow corner against 100.
#
# The sinks are the top's register clock pins, the SRAM clock pins, and each
# partition's registers, counted from its core_clk pin with the partition's
# own latencies (PORT_CORE_LATENCY and PORT_CORE_LATENCY_MAX, flow/fpe_top/
# config.mk), which no cell of the top can move apart. While the sinks
# spread over more than skew_target, the earliest sink gets a slower
# threshold on the highest cell of its clock path whose every sink stays
# inside the window, and the latest sink a faster one on the highest cell
# whose every sink does; a swap is kept only where its sink moves the right
# way, the window's other end does not move out, setup and hold stay at
# their floors, and no clock pin below the cell passes the ECO's clock slew.
# The figures are at the slow corner, where the skew was missed; the
# trunk report judges both corners.

set skew_target 92.0
set skew_guard 2.0
set skew_setup_floor [expr { min([worst_slack -max], 3.0) }]
set skew_hold_floor [expr { min([worst_slack -min], 3.0) }]
set skew_clock_slew 55.0
set skew_slower {_SL _L _L _R}
set skew_faster {_R _L _L _SL}
set skew_corner slow

proc skew_vt { master map } {
  foreach {from to} $map {
    if { [string match *$from $master] } {
      set candidate [string range $master 0 end-[string length $from]]$to
      if { [get_lib_cells -quiet */$candidate] ne "" } {
        return $candidate
      }
      return ""
    }
  }
  return ""
}

# the clock sinks: register clock pins of the top, SRAM clock pins, and the
# partitions' clock pins, whose registers follow with the partition's spread
set port_min [expr { 2 * $::env(PORT_CORE_LATENCY) - $::env(PORT_CORE_LATENCY_MAX) }]
set port_max $::env(PORT_CORE_LATENCY_MAX)
set skew_sinks {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if { [string match ICG* $master] || $master eq "fpe_port" } {
    continue
  }
  lappend skew_sinks $pin
}
foreach sram [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  lappend skew_sinks [get_pins [get_full_name $sram]/clk]
}
set skew_ports [lmap port {0 1 2 3} { get_pins u_port$port/core_clk }]
if { [llength $skew_sinks] < 1000 } {
  error "skew swap: only [llength $skew_sinks] core_clk sinks found"
}

# The trunk (its buffers and repeaters, TRUNK_BUFFER, and the ten regional
# gates, TRUNK_GATE) keeps its threshold: the plan builds it of SLVT cells,
# and a trial of this step slowed the spine's east and west repeaters.
set skew_fixed [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] in [list $::env(TRUNK_BUFFER) $::env(TRUNK_GATE)] } {
    dict set skew_fixed [$inst getName] 1
  }
}
if { [dict size $skew_fixed] < 10 } {
  error "skew swap: only [dict size $skew_fixed] trunk cells found"
}

proc skew_arrival { pin } {
  get_property $pin arrival_max_rise
}

# each sink's low and high arrival (a partition pin stands for its registers)
proc skew_ranges { } {
  set ranges {}
  foreach pin $::skew_sinks {
    set a [skew_arrival $pin]
    lappend ranges $pin $a $a
  }
  foreach pin $::skew_ports {
    set a [skew_arrival $pin]
    lappend ranges $pin [expr { $a + $::port_min }] [expr { $a + $::port_max }]
  }
  return $ranges
}

# the cells above a sink, nearest first, up to the clock port
proc skew_path { pin } {
  set cells {}
  set iterm [sta::sta_to_db_pin $pin]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" || [llength [$net getBTerms]] } {
      break
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    lappend cells $inst
    set iterm [$inst findITerm A]
    if { $iterm eq "NULL" } {
      set iterm [$inst findITerm CLK]
    }
    if { $iterm eq "NULL" } {
      break
    }
  }
  return $cells
}

# every clock cell's lowest and highest sink below it
proc skew_below { ranges } {
  set low [dict create]
  set high [dict create]
  set path_of [dict create]
  foreach {pin a b} $ranges {
    set path [skew_path $pin]
    dict set path_of [get_full_name $pin] $path
    foreach inst $path {
      set name [$inst getName]
      if { ![dict exists $low $name] || $a < [dict get $low $name] } {
        dict set low $name $a
      }
      if { ![dict exists $high $name] || $b > [dict get $high $name] } {
        dict set high $name $b
      }
    }
  }
  return [list $low $high $path_of]
}

proc skew_window { ranges } {
  set lo 1e9
  set hi -1e9
  foreach {pin a b} $ranges {
    if { $a < $lo } {
      set lo $a
      set lo_pin $pin
    }
    if { $b > $hi } {
      set hi $b
      set hi_pin $pin
    }
  }
  return [list $lo $hi $lo_pin $hi_pin]
}

# the worst slew at the clock pins that a cell drives
proc skew_slew_below { inst } {
  set out [$inst findITerm Y]
  if { $out eq "NULL" } {
    set out [$inst findITerm GCLK]
  }
  if { $out eq "NULL" } {
    error "skew swap: no output pin on [$inst getName]"
  }
  set worst 0.0
  set net [get_nets -of_objects [get_pins "[$inst getName]/[[$out getMTerm] getName]"]]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if { $slew ne "" && $slew > $worst } {
      set worst $slew
    }
  }
  return $worst
}

# one swap for the sink at one end of the window; returns 1 if one was kept
proc skew_move { side ranges } {
  lassign [skew_window $ranges] lo hi lo_pin hi_pin
  lassign [skew_below $ranges] low high path_of
  if { $side eq "early" } {
    set pin $lo_pin
    set map $::skew_slower
  } else {
    set pin $hi_pin
    set map $::skew_faster
  }
  if { [lsearch -exact $::skew_ports $pin] >= 0 } {
    return 0
  }
  set before [skew_arrival $pin]
  # highest cell first
  foreach inst [lreverse [dict get $path_of [get_full_name $pin]]] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { ![regexp {^(BUF|ICG|INV|HB)} $master] || [dict exists $::skew_fixed $name] } {
      continue
    }
    # every sink below must stay inside the window that the other end sets
    if { $side eq "early" && [dict get $high $name] > $lo + $::skew_target - $::skew_guard } {
      continue
    }
    if { $side eq "late" && [dict get $low $name] < $hi - $::skew_target + $::skew_guard } {
      continue
    }
    set candidate [skew_vt $master $map]
    if { $candidate eq "" } {
      continue
    }
    # clock cells carry plain names
    set sta_inst [get_cells -quiet $name]
    if { [llength $sta_inst] != 1 } {
      continue
    }
    replace_cell $sta_inst $candidate
    set after [skew_arrival $pin]
    lassign [skew_window [skew_ranges]] lo2 hi2
    set moved [expr { $side eq "early" ? $after > $before + 0.05 : $after < $before - 0.05 }]
    set kept [expr { $side eq "early" ? $hi2 <= $hi + 0.05 : $lo2 >= $lo - 0.05 }]
    if { $moved && $kept && $hi2 - $lo2 < $hi - $lo
         && [worst_slack -max] >= $::skew_setup_floor
         && [worst_slack -min] >= $::skew_hold_floor
         && [skew_slew_below $inst] <= $::skew_clock_slew } {
      puts [format "skew swap: %s %s to %s for %s, %.1f to %.1f ps; window %.1f to %.1f ps (%.1f)" \
        $name $master $candidate [get_full_name $pin] $before $after $lo2 $hi2 [expr { $hi2 - $lo2 }]]
      return 1
    }
    replace_cell $sta_inst $master
  }
  return 0
}

# registers on core_clk port paths: sign-off keeps them within 5% of the
# period of their mean arrival at every corner (its check clocks, item
# port_skew); at the top they are the core chains' first and last flops.
set skew_port_regs {}
proc skew_clock_pin { cell } {
  foreach pin [get_pins -of_objects $cell] {
    if { [get_property $pin direction] eq "input" && [get_property $pin is_clock] } {
      return $pin
    }
  }
  return ""
}
# the top's register clock pins by instance
set skew_sink_of [dict create]
foreach pin $skew_sinks {
  dict set skew_sink_of [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
}
# through buffers and inverters from each scan port to its flops
proc skew_scan_flops { bterm } {
  set flops {}
  set nets [list [$bterm getNet]]
  set seen [dict create]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [$bterm getIoType] eq "INPUT" && [$iterm isOutputSignal] } {
        continue
      }
      if { [$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal] } {
        continue
      }
      if { [regexp {^(SDF|DFF)} $master] } {
        lappend flops $inst
      } elseif { [regexp {^(BUF|INV|HB)} $master] } {
        set next [expr { [$bterm getIoType] eq "INPUT" ? "Y" : "A" }]
        lappend nets [[$inst findITerm $next] getNet]
      }
    }
  }
  return $flops
}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { ![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]] } {
    continue
  }
  foreach inst [skew_scan_flops $bterm] {
    if { [dict exists $skew_sink_of [$inst getName]] } {
      lappend skew_port_regs [dict get $skew_sink_of [$inst getName]]
    }
  }
}
set skew_port_regs [lsort -unique $skew_port_regs]
# Sign-off reads these arrivals on its own extraction: in run T17 it put
# stage_tweak[233] 51.8 ps after its mean where this step read 40.2 ps, so
# the step holds them to 33 ps.
set skew_port_limit 33.0
if { [llength $skew_port_regs] == 0 } {
  error "skew swap: no core_clk register found on a scan port"
}

# the largest distance of a port register from their mean, and that register
proc skew_port_spread { } {
  set arrivals [lmap pin $::skew_port_regs { skew_arrival $pin }]
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  set worst 0.0
  set worst_pin ""
  foreach pin $::skew_port_regs a $arrivals {
    if { abs($a - $mean) > $worst } {
      set worst [expr { abs($a - $mean) }]
      set worst_pin $pin
      set side [expr { $a > $mean ? "late" : "early" }]
    }
  }
  return [list $worst $worst_pin $side $mean]
}

# one clock cell swap on the path of pin toward side that the test accepts
proc skew_try_path { pin side test label } {
  set map [expr { $side eq "early" ? $::skew_slower : $::skew_faster }]
  set before [skew_arrival $pin]
  foreach inst [lreverse [skew_path $pin]] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { ![regexp {^(BUF|ICG|INV|HB)} $master] || [dict exists $::skew_fixed $name] } {
      continue
    }
    set candidate [skew_vt $master $map]
    if { $candidate eq "" } {
      continue
    }
    set sta_inst [get_cells -quiet $name]
    if { [llength $sta_inst] != 1 } {
      continue
    }
    replace_cell $sta_inst $candidate
    if { [uplevel #0 [list expr $test]] && [skew_slew_below $inst] <= $::skew_clock_slew } {
      puts [format "skew swap (%s): %s %s to %s for %s, %.1f to %.1f ps" $label $name $master $candidate \
        [get_full_name $pin] $before [skew_arrival $pin]]
      return 1
    }
    replace_cell $sta_inst $master
  }
  return 0
}

lassign [skew_window [skew_ranges]] lo hi lo_pin hi_pin
puts [format "skew swap before: %.1f to %.1f ps (%.1f), earliest %s, latest %s" \
  $lo $hi [expr { $hi - $lo }] [get_full_name $lo_pin] [get_full_name $hi_pin]]
set skew_swaps 0
set early_done 0
set late_done 0
while { $skew_swaps < 400 } {
  set ranges [skew_ranges]
  lassign [skew_window $ranges] lo hi
  if { $hi - $lo <= $skew_target } {
    break
  }
  set kept 0
  if { !$early_done } {
    if { [skew_move early $ranges] } {
      incr skew_swaps
      set kept 1
    } else {
      set early_done 1
    }
  }
  if { !$kept && !$late_done } {
    if { [skew_move late [skew_ranges]] } {
      incr skew_swaps
      set kept 1
    } else {
      set late_done 1
    }
  }
  if { !$kept } {
    break
  }
}
lassign [skew_window [skew_ranges]] lo hi lo_pin hi_pin
puts [format "skew swap after: %.1f to %.1f ps (%.1f), earliest %s, latest %s, %d clock cells swapped" \
  $lo $hi [expr { $hi - $lo }] [get_full_name $lo_pin] [get_full_name $hi_pin] $skew_swaps]

# port registers toward their mean, the window kept inside its target
lassign [skew_port_spread] spread pin side mean
foreach port_pin $skew_port_regs {
  puts [format "skew swap: port register %s at %.1f ps" [get_full_name $port_pin] [skew_arrival $port_pin]]
}
puts [format "skew swap: %d core_clk port registers, mean %.1f ps, farthest %s at %.1f ps from it" \
  [llength $skew_port_regs] $mean [get_full_name $pin] $spread]
set ::skew_window_now [expr { $hi - $lo }]
for { set n 0 } { $n < 40 && $spread > $skew_port_limit } { incr n } {
  set ::skew_spread_now $spread
  set test {[lindex [skew_port_spread] 0] < $::skew_spread_now - 0.05
    && [lindex [skew_window [skew_ranges]] 1] - [lindex [skew_window [skew_ranges]] 0] <= max($::skew_target, $::skew_window_now)
    && [worst_slack -max] >= $::skew_setup_floor && [worst_slack -min] >= $::skew_hold_floor}
  if { ![skew_try_path $pin $side $test port] } {
    break
  }
  lassign [skew_port_spread] spread pin side mean
}
puts [format "skew swap: port registers within %.1f ps of their mean %.1f ps" $spread $mean]

# hold under 2 ps by the capture clock: a faster register or clock cell on
# the capture path, where the window and the port registers stay inside
# their limits (the data path's cells are of the slowest threshold where
# the route stage's repair left a chain of hold buffers)
set held 0
set ::skew_port_now [expr { max($skew_port_limit, [lindex [skew_port_spread] 0]) }]
# the endpoints are taken before any swap, which leaves the paths found stale
set hold_pins {}
foreach path_end [find_timing_paths -path_delay min -slack_max 2.0 -group_path_count 100 -endpoint_path_count 1] {
  lappend hold_pins [[$path_end vertex] pin]
}
foreach pin $hold_pins {
  set endpoint [get_full_name $pin]
  set reg [get_cells -of_objects $pin]
  set clock_pin [skew_clock_pin $reg]
  if { $clock_pin eq "" } {
    continue
  }
  for { set n 0 } { $n < 6 && [get_property $pin slack_min] < 2.0 } { incr n } {
    set ::skew_hold_now [get_property $pin slack_min]
    set ::skew_hold_pin $pin
    set ::skew_worst_hold [worst_slack -min]
    set test {[get_property $::skew_hold_pin slack_min] > $::skew_hold_now + 0.05
      && [worst_slack -min] >= min($::skew_worst_hold, $::skew_hold_floor)
      && [worst_slack -max] >= $::skew_setup_floor
      && [lindex [skew_port_spread] 0] <= $::skew_port_now
      && [lindex [skew_window [skew_ranges]] 1] - [lindex [skew_window [skew_ranges]] 0] <= max($::skew_target, $::skew_window_now)}
    # the register itself first
    set master [get_property $reg ref_name]
    set candidate [skew_vt $master $skew_faster]
    if { $candidate ne "" } {
      replace_cell $reg $candidate
      if { [uplevel #0 [list expr $test]] } {
        puts [format "skew swap (hold): %s %s to %s, %s %.1f to %.1f ps" [get_full_name $reg] $master $candidate \
          $endpoint $::skew_hold_now [get_property $pin slack_min]]
        incr held
        continue
      }
      replace_cell $reg $master
    }
    if { [skew_try_path $clock_pin late $test hold] } {
      puts [format "skew swap (hold): %s now %.1f ps" $endpoint [get_property $pin slack_min]]
      incr held
      continue
    }
    break
  }
}
lassign [skew_window [skew_ranges]] lo hi lo_pin hi_pin
puts [format "skew swap done: window %.1f to %.1f ps (%.1f), port registers within %.1f ps, %d hold swaps, setup %.1f ps, hold %.1f ps" \
  $lo $hi [expr { $hi - $lo }] [lindex [skew_port_spread] 0] $held [worst_slack -max] [worst_slack -min]]
