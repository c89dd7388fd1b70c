# setup ECO on the routed database: faster threshold voltages on failing paths
# A cell of another threshold voltage has the same footprint and pins, so a
# swap changes no placement or wire, and the wires keep the parasitics of
# the route stage's last extraction. Extracting here would drop the
# router's patches from the database that this step writes (run R3). The
# route stage's ECO re-estimates every net of a cell that it changes from
# global route, which read the rsp_valid fan-out about 20 ps faster than
# its routed wire (run R6).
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

# Setup is repaired to 5 ps in the flow's extraction, which read R5's
# thinnest path 1.4 ps worse than sign-off. Hold stays at the route stage's
# margin, or at its worst figure where that is lower.
set setup_target 5.0
set hold_floor $::env(ECO_HOLD_MARGIN)
set faster {_R _L _L _SL}

source $::env(PROJECT_DIR)/flow/scripts/data_path.tcl
proc data_cells { endpoint } {
  set cells {}
  foreach pin [data_path_pins $endpoint max] {
    if { [get_property $pin direction] eq "output" } {
      set master [get_property [$pin instance] ref_name]
      if { ![regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram)} $master] } {
        lappend cells [get_full_name [$pin instance]]
      }
    }
  }
  return $cells
}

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

set hold_before [worst_slack -min]
puts [format "swap before: setup %.1f ps, tns %.1f ps, hold %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] $hold_before]
set hold_limit [expr { min($hold_before, $hold_floor) }]

# Each round takes, for every endpoint below the target, the one swap on its
# path that gains it the most while hold and the total stay no worse.
set swapped 0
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
      replace_cell $inst $candidate
      set gained [get_property [get_pins $endpoint] slack_max]
      if { $gained > $best_slack + 0.05 && [worst_slack -min] >= $hold_limit
           && [total_negative_slack -max] >= $tns - 0.05 } {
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

# hold by the capturing register's threshold voltage
# A faster register has a shorter hold time and a shorter setup time, so
# where a path's cells are all of the slowest threshold already and setup
# has no room for a buffer, the register itself is swapped. In R11 the
# route stage's ECO left cfg_enable into enable_request at -0.5 ps hold and
# +14.4 ps setup, on RVT cells at their smallest size; its LVT scan register
# at SLVT read +0.7 ps hold and +18.4 ps setup. Since the register also
# launches paths, a swap is kept only where the endpoint's hold rises, the
# design's worst hold does not fall, and the design's worst setup stays at
# the setup target or at its figure before, whichever is lower.
set held 0
foreach path_end [find_timing_paths -path_delay min -slack_max 0 \
                    -group_path_count 1000 -endpoint_path_count 1] {
  set pin [[$path_end vertex] pin]
  set endpoint [get_full_name $pin]
  set inst [$pin instance]
  set master [get_property $inst ref_name]
  if { ![regexp {^(DFF|SDF)} $master] } {
    continue
  }
  set candidate [faster_master $master]
  if { $candidate eq "" } {
    continue
  }
  set hold [worst_slack -min]
  set setup [worst_slack -max]
  set before [get_property [get_pins $endpoint] slack_min]
  replace_cell $inst $candidate
  if { [get_property [get_pins $endpoint] slack_min] > $before + 0.05
       && [worst_slack -min] >= $hold
       && [worst_slack -max] >= min($setup, $setup_target) } {
    incr held
    puts [format "swap: %s to %s, %s hold %.1f to %.1f ps" [get_full_name $inst] $candidate \
      $endpoint $before [get_property [get_pins $endpoint] slack_min]]
  } else {
    replace_cell $inst $master
  }
}
puts "swap: $held registers to a faster threshold for hold"

puts [format "swap after: setup %.1f ps, tns %.1f ps, hold %.1f ps, %d cells swapped" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] $swapped]
orfs_write_db $::env(RESULTS_DIR)/$::env(SWAP_OUT)
puts "swap: done"
