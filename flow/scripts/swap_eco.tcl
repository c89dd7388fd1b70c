# slew, setup and clock skew ECO on the routed database by threshold-voltage swaps
# A cell of another threshold voltage has the same footprint and pins, so a
# swap changes no placement or wire, and the wires keep the parasitics of
# the route stage's last extraction (5_2_route_eco.spef). Extracting here
# would drop the router's patches from the database that this step writes
# (run R3).
#
# Used by the top (make top-swap). In run T14 the route stage's ECO left
# setup at -9.4 ps on two endpoints and seven INVx1 RVT drivers of long nets
# at 321 to 348 ps of slew against 320 ps; its second round stopped on
# RSZ-0074 (flow/fpe_top/eco.tcl). As LVT cells those drivers read 262 to
# 285 ps.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(SWAP_IN) 5_route.sdc
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
if { ![file exists $spef] || [file mtime $spef] < [file mtime $::env(RESULTS_DIR)/5_2_route.odb] } {
  error "swap: $spef is missing or older than the routed database"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
# The port budgets count from the mean clock arrival at the registers, which
# the SDC finds when it is read (flow/fpe_top/config.mk, TOP_SDC); the
# written SDC keeps the reference registers of the tree stage. Sign-off
# reads the SDC on the routed wires: in run T17 it found the ring_clk scan
# input scan_in[24] 3.4 ps short of hold where the route stage's ECO had
# read +10.0 ps. The SDC is read again here, and the parasitics after it.
read_sdc $::env(TOP_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Setup is repaired to 5 ps in the flow's extraction, which read R5's
# thinnest path 1.4 ps worse than sign-off. Hold stays at the route stage's
# margin, or at its worst figure where that is lower.
set setup_target 5.0
set hold_floor $::env(ECO_HOLD_MARGIN)
set faster {_R _L _L _SL}
set sequential {^(DFF|SDF|ICG|DHL|DLL|fakeram|fpe_port)}

proc faster_master { master } {
  foreach {from to} $::faster {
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

proc on_clock_net { inst } {
  foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
      return 1
    }
  }
  return 0
}

# the combinational cells of an endpoint's worst setup path, endpoint first
source $::env(PROJECT_DIR)/flow/scripts/data_path.tcl
proc data_cells { endpoint } {
  set cells {}
  foreach pin [data_path_pins $endpoint max] {
    if { [get_property $pin direction] eq "output" } {
      set inst [$pin instance]
      if { ![regexp $::sequential [get_property $inst ref_name]] && ![on_clock_net $inst] } {
        lappend cells [get_full_name $inst]
      }
    }
  }
  return $cells
}

# the driver pins over their slew limit, from the report that sign-off's
# figure follows; every line of its max slew section must parse
proc slew_violators { } {
  set file $::env(REPORTS_DIR)/5_4_swap_slew.rpt
  report_check_types -max_slew -violators -digits 3 > $file
  set pins {}
  set in_section 0
  set in [open $file]
  while { [gets $in line] >= 0 } {
    if { [string trim $line] eq "" } {
      continue
    }
    if { [regexp {^max slew} $line] } {
      set in_section 1
      continue
    }
    if { !$in_section } {
      error "swap: unparsed line before the max slew section of $file: $line"
    }
    if { [regexp {^Pin\s+Limit\s+Slew\s+Slack} $line] || [regexp {^-+$} $line] } {
      continue
    }
    if { [regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack] } {
      lappend pins $pin
      continue
    }
    error "swap: unparsed line in $file: $line"
  }
  close $in
  return $pins
}

proc figures { label } {
  puts [format "swap %s: setup %.1f ps, tns %.1f ps, hold %.1f ps, %d pins over their slew limit" $label \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [sta::max_slew_violation_count]]
}

figures before
set hold_limit [expr { min([worst_slack -min], $hold_floor) }]
set swapped 0

# 1. slew: the driver of each pin over its limit, one threshold step at a
# time, while hold, the setup total and the count of slew misses stay no
# worse
for { set step 0 } { $step < 2 } { incr step } {
  set changed 0
  foreach name [slew_violators] {
    set pin [get_pins $name]
    if { [get_property $pin direction] ne "output" } {
      puts "swap: $name is a load over its slew limit; its driver is swapped"
      set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    }
    set inst [$pin instance]
    if { [regexp $::sequential [get_property $inst ref_name]] || [on_clock_net $inst] } {
      puts "swap: [get_full_name $inst] is sequential or on a clock net, left to sign-off"
      continue
    }
    set master [get_property $inst ref_name]
    set candidate [faster_master $master]
    if { $candidate eq "" } {
      puts "swap: no faster cell for [get_full_name $inst] ($master)"
      continue
    }
    set tns [total_negative_slack -max]
    set slews [sta::max_slew_violation_count]
    set before [get_property $pin slew_max]
    replace_cell $inst $candidate
    if { [worst_slack -min] < $hold_limit || [total_negative_slack -max] < $tns - 0.05
         || [sta::max_slew_violation_count] > $slews } {
      replace_cell $inst $master
      puts "swap: [get_full_name $inst] to $candidate refused (hold, setup or slew worse)"
      continue
    }
    incr swapped
    incr changed
    puts [format "swap: %s %s to %s, slew %.1f to %.1f ps" [get_full_name $inst] $master $candidate \
      $before [get_property $pin slew_max]]
  }
  if { $changed == 0 } {
    break
  }
}
figures slew

# 2. setup: each round takes, for every endpoint below the target, the one
# swap on its data path that gains it the most while hold, the total and
# the count of slew misses stay no worse
for { set round 0 } { $round < 12 } { incr round } {
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $setup_target \
                      -group_path_count 1000 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [[$path_end vertex] pin]]
  }
  set changed 0
  foreach endpoint $endpoints {
    set slack [get_property [get_pins $endpoint] slack_max]
    if { $slack >= $setup_target } {
      continue
    }
    set best ""
    set best_slack $slack
    foreach name [data_cells $endpoint] {
      set inst [get_cells $name]
      set master [get_property $inst ref_name]
      set candidate [faster_master $master]
      if { $candidate eq "" } {
        continue
      }
      set tns [total_negative_slack -max]
      set slews [sta::max_slew_violation_count]
      replace_cell $inst $candidate
      set gained [get_property [get_pins $endpoint] slack_max]
      if { $gained > $best_slack + 0.05 && [worst_slack -min] >= $hold_limit
           && [total_negative_slack -max] >= $tns - 0.05 && [sta::max_slew_violation_count] <= $slews } {
        set best $name
        set best_slack $gained
        set best_master $candidate
      }
      replace_cell $inst $master
    }
    if { $best ne "" } {
      replace_cell [get_cells $best] $best_master
      incr swapped
      incr changed
      puts [format "swap: %s to %s, %s %.1f to %.1f ps" $best $best_master $endpoint $slack $best_slack]
    }
  }
  if { $changed == 0 } {
    break
  }
}

# 3. the block-wide core_clk skew, by clock cells (flow/fpe_top/skew_swap.tcl)
source $::env(PROJECT_DIR)/flow/fpe_top/skew_swap.tcl

figures after
puts "swap: $swapped cells swapped"
orfs_write_db $::env(RESULTS_DIR)/$::env(SWAP_OUT)
puts "swap: done"
