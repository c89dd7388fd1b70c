# clock figures of one level at one corner, for tests/trunk_report.py
# Run through the flow's 'run' target with CORNERS naming one corner, so
# that the arrivals are that corner's alone. TRUNK_LEVEL is port or top.
# Each figure is printed as 'TRUNK <key> <value>' in ps; the Python side
# reads them, adds the two levels and judges the targets.
source $::env(SCRIPTS_DIR)/load.tcl

set level $::env(TRUNK_LEVEL)
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  error "trunk report: CORNERS must name one corner, not '$corner'"
}
# TRUNK_STAGE 4_cts reads a database after the tree, with placement
# parasitics, while the flow is still on its way to the final one.
set stage [expr {[info exists ::env(TRUNK_STAGE)] ? $::env(TRUNK_STAGE) : "6_final"}]
set ::clock_tree_built 1
load_design $stage.odb $stage.sdc
if { $stage eq "6_final" } {
  set spef $::env(RESULTS_DIR)/6_final.spef
  if { ![file exists $spef] } {
    error "trunk report: $spef is missing"
  }
  read_spef $spef
} else {
  # clock wires as the flow estimates them (flow/scripts/cts_prepare.tcl):
  # the platform's 51 ohm/um read the top's trunk 40 ps slower than M5
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
# function mode, as sign-off times it
set_case_analysis 0 [get_ports {scan_en test_mode}]
# The timing graph is built before the first property query: on the top's
# final database a query of a partition pin's arrival crashed without it.
report_worst_slack -max -digits 1

proc figure {key value} {
  puts [format "TRUNK %s %s" $key $value]
}

# register clock pins of a clock, without clock gates, SRAMs and partitions
proc sinks {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if { [string match ICG* $master] || [string match fakeram* $master] || $master eq "fpe_port" } {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# late and early arrival of the clock at a pin, rising edge
proc late {pin} {
  get_property $pin arrival_max_rise
}
proc early {pin} {
  get_property $pin arrival_min_rise
}

proc spread {key pins} {
  if { [llength $pins] == 0 } {
    error "trunk report: no sinks for $key"
  }
  # a clock pin that the clock does not reach is counted and named
  set reached {}
  set unclocked 0
  foreach pin $pins {
    set arrival [late $pin]
    if { $arrival eq "" || [string is double -strict $arrival] == 0 || $arrival < -1e20 || $arrival > 1e20 } {
      if { $unclocked < 5 } {
        puts "trunk report: $key: [get_full_name $pin] has no clock arrival ($arrival)"
      }
      incr unclocked
    } else {
      lappend reached $pin
    }
  }
  figure $key.unclocked $unclocked
  set pins $reached
  set lates [lmap pin $pins { late $pin }]
  set earlies [lmap pin $pins { early $pin }]
  set sum 0.0
  foreach value $lates {
    set sum [expr {$sum + $value}]
  }
  figure $key.count [llength $pins]
  figure $key.early_min [format %.1f [tcl::mathfunc::min {*}$earlies]]
  figure $key.late_min [format %.1f [tcl::mathfunc::min {*}$lates]]
  figure $key.late_max [format %.1f [tcl::mathfunc::max {*}$lates]]
  figure $key.late_mean [format %.1f [expr {$sum / [llength $lates]}]]
}

# the instance that drives a clock pin's net, through buffers and inverters,
# up to the first clock gate; "" at a port
proc gate_above {inst} {
  set term [$inst findITerm CLK]
  while { 1 } {
    set net [$term getNet]
    if { $net eq "NULL" || [llength [$net getBTerms]] } {
      return ""
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      return $inst
    }
    set term [$inst findITerm A]
    if { $term eq "NULL" } {
      return ""
    }
  }
}

# the chain of gates above a clock pin
proc gates_above {inst} {
  set chain {}
  set gate [gate_above $inst]
  while { $gate ne "" } {
    lappend chain [$gate getName]
    set gate [gate_above $gate]
  }
  return $chain
}

# setup and hold slack at every clock gate's enable, no exception on them
proc gate_enables {key pattern} {
  set worst_setup 1e9
  set worst_hold 1e9
  set count 0
  set untimed 0
  foreach pin [get_pins -hierarchical $pattern] {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if { ![string is double -strict $setup] || ![string is double -strict $hold]
         || abs($setup) > 1e20 || abs($hold) > 1e20 } {
      if { $untimed < 5 } {
        puts "trunk report: $key: [get_full_name $pin] is not timed"
      }
      incr untimed
      continue
    }
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
    incr count
  }
  if { $count == 0 } {
    error "trunk report: no gate enable matches $pattern"
  }
  figure $key.count $count
  figure $key.untimed $untimed
  figure $key.setup_slack [format %.1f $worst_setup]
  figure $key.hold_slack [format %.1f $worst_hold]
}

# hold-repair buffers on clock nets: the repairs name theirs *hold*, and one
# on a net that the tree builder marked as a clock moves the registers
# below it (run T12: two below the leaf gate _58981_, 25 ps late)
proc clock_hold_buffers {key} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match -nocase *hold* [$inst getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
        if { $count < 5 } {
          puts "trunk report: $key: [$inst getName] drives clock net [$net getName]"
        }
        incr count
      }
    }
  }
  figure $key.clock_hold_buffers $count
}

if { $level eq "port" } {
  clock_hold_buffers port
  spread port.core [sinks core_clk]
  spread port.mac [sinks mac_clk]
  # every gate inside the partition is behind the partition's own gate at the top
  gate_enables port.enable */ENA
} elseif { $level eq "top" } {
  foreach port {0 1 2 3} {
    set pin [get_pins u_port$port/core_clk]
    figure top.pin$port.late [format %.1f [late $pin]]
    figure top.pin$port.early [format %.1f [early $pin]]
    set mac [get_pins u_port$port/mac_clk]
    figure top.mac$port.late [format %.1f [late $mac]]
  }
  clock_hold_buffers top
  set core_sinks [sinks core_clk]
  spread top.core $core_sinks
  spread top.ring [sinks ring_clk]

  # sinks behind one of the ten regional gates
  set regional 0
  set ungated {}
  foreach pin $core_sinks {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set behind 0
    foreach gate [gates_above [sta::sta_to_db_inst $cell]] {
      if { [regexp {^u_cg_(port[0-3]|ctx[0-3]|keys|ring)\.} $gate] } {
        set behind 1
      }
    }
    if { $behind } {
      incr regional
    } else {
      lappend ungated $name
    }
  }
  figure top.core.regional $regional
  figure top.core.ungated [llength $ungated]
  spread top.ungated [lmap name $ungated { get_pins $name/CLK }]

  # SRAM clock pins against the registers on their gate
  foreach sram [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    set name [get_full_name $sram]
    regsub -all {[^A-Za-z0-9]} $name _ key
    figure top.sram.$key.late [format %.1f [late [get_pins $name/clk]]]
  }

  gate_enables top.regional_enable u_cg_*/ENA
  gate_enables top.enable */ENA
} else {
  error "trunk report: TRUNK_LEVEL must be port or top, not '$level'"
}
puts "TRUNK done $level $corner"
