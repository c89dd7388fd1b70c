set block [ord::get_db_block]

# registers in the fan-in of an SRAM's inputs, searched breadth first
proc input_registers {sram} {
  set frontier {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  set seen {}
  set registers {}
  for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        dict set registers [$inst getName] $inst
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend next [$input getNet]
        }
      }
    }
    set frontier $next
  }
  return [dict values $registers]
}

# the clock nets above a register, leaf first, each with its driver's output pin
proc clock_path {inst} {
  set path {}
  set term [$inst findITerm CLK]
  while {1} {
    set net [$term getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return $path
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $path
    }
    set driver_inst [$driver getInst]
    lappend path [list $net "[$driver_inst getName]/[[$driver getMTerm] getName]"]
    set term [$driver_inst findITerm A]
    if {$term eq "NULL"} {
      set term [$driver_inst findITerm CLK]
    }
    if {$term eq "NULL"} {
      return $path
    }
  }
}

# the first clock gate above a net, through buffers
proc gate_above_net {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# the register subtrees to the leaf gates' registers, ahead of the SRAM clocks
set ::balance_stage subtrees
source $::env(PROJECT_DIR)/flow/fpe_top/balance.tcl

# SRAM clock pins about 50 ps ahead of the registers that drive them (R8)
# The tree is built without the SRAMs. Each SRAM then gets a clock buffer of
# its own beside its clock pin. It is fed from a net on the tree path of
# the SRAM's earliest input register in its own region (behind the same
# regional gate), the lowest net from which the pin is clocked at least
# SRAM_CLOCK_LEAD ps ahead of that register. The buffer keeps the pin's wire
# short, and the lead covers the SRAM's 50 ps input hold without hold
# buffers on its inputs, at the cost of that lead in setup on them.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
set db [ord::get_db]
set buffer_master [$db findMaster $::env(SRAM_CLOCK_BUFFER)]
set lead $::env(SRAM_CLOCK_LEAD)
set index 0
dict for {name original} $::sram_clocks {
  set sram [$block findInst $name]
  set region [gate_above_net [$block findNet $original]]
  if {$region eq ""} {
    utl::error FLW 23 "no regional gate above the clock of $name"
  }
  set earliest ""
  set earliest_arrival 1e9
  set count 0
  foreach register [input_registers $sram] {
    set path [clock_path $register]
    set in_region 0
    foreach step $path {
      if {[string match "$region/*" [lindex $step 1]]} {
        set in_region 1
      }
    }
    if {!$in_region} {
      continue
    }
    incr count
    set arrival [get_property [get_pins "[$register getName]/CLK"] arrival_max_rise]
    if {$arrival < $earliest_arrival} {
      set earliest $register
      set earliest_arrival $arrival
    }
  }
  if {$earliest eq ""} {
    utl::error FLW 21 "no register behind $region drives the inputs of $name"
  }

  set buffer [odb::dbInst_create $block $buffer_master "sram_clkbuf_$index"]
  set net [odb::dbNet_create $block "sram_clk_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$sram findITerm clk] connect $net
  set pin_box [[$sram findITerm clk] getBBox]
  set sram_box [$sram getBBox]
  if {[$pin_box xMin] - [$sram_box xMin] < [$sram_box xMax] - [$pin_box xMax]} {
    set x [expr {[$sram_box xMin] - [[$buffer getMaster] getWidth]}]
  } else {
    set x [$sram_box xMax]
  }
  $buffer setLocation $x [$pin_box yMin]
  $buffer setPlacementStatus PLACED

  # from the leaf upwards, the first net that gives the lead
  set source ""
  foreach step [clock_path $earliest] {
    set candidate [lindex $step 0]
    [$buffer findITerm A] connect $candidate
    estimate_parasitics -placement
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    if {$arrival <= $earliest_arrival - $lead} {
      set source $candidate
      break
    }
    [$buffer findITerm A] disconnect
  }
  if {$source eq ""} {
    utl::error FLW 22 "no clock net of $name lies $lead ps ahead of [$earliest getName]"
  }
  # The tree's nets lie a buffer stage apart, so the lead found can be up to
  # a stage longer than asked for, and every ps of it is lost to setup on the
  # SRAM's inputs. Delay buffers ahead of the SRAM's buffer take it up while
  # the lead stays at SRAM_CLOCK_LEAD or more.
  set delay_master [$db findMaster $::env(TRUNK_DELAY_BUFFER)]
  set trimmed 0
  while {$trimmed < 10} {
    set input [$buffer findITerm A]
    set upstream [$input getNet]
    set delay [odb::dbInst_create $block $delay_master "sram_clkdelay_${index}_$trimmed"]
    set delay_net [odb::dbNet_create $block "sram_clkdelay_${index}_${trimmed}_net"]
    $delay_net setSigType CLOCK
    [$delay findITerm A] connect $upstream
    [$delay findITerm Y] connect $delay_net
    $input disconnect
    $input connect $delay_net
    lassign [$buffer getLocation] buffer_x buffer_y
    $delay setLocation $buffer_x $buffer_y
    $delay setPlacementStatus PLACED
    estimate_parasitics -placement
    set trial [get_property [get_pins $name/clk] arrival_max_rise]
    set earliest_now [get_property [get_pins "[$earliest getName]/CLK"] arrival_max_rise]
    if {$trial > $earliest_now - $lead} {
      $input disconnect
      $input connect $upstream
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delay_net
      estimate_parasitics -placement
      break
    }
    set arrival $trial
    set earliest_arrival $earliest_now
    incr trimmed
  }
  puts [format "post_cts: %s clocked from %s by %s and %d delay buffers at %.1f ps, %.1f ps ahead of %s, the earliest of %d input registers behind %s" \
    $name [$source getName] [$buffer getName] $trimmed $arrival [expr {$earliest_arrival - $arrival}] [$earliest getName] $count $region]
  incr index
}
detailed_placement

# the top regions and the ungated branch at the partitions' latency
# The SRAM clock buffers load their region's tree, so the regions are
# balanced after them; the chains stand above the gates and leave each
# SRAM's lead as it is.
set ::balance_stage branches
source $::env(PROJECT_DIR)/flow/fpe_top/balance.tcl

# the same again on the parasitics of a trial global route
set ::balance_stage routed
source $::env(PROJECT_DIR)/flow/fpe_top/balance.tcl

# port budgets from the built tree, then repair
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# nets behind the test controls
# Both modes hold scan_en and test_mode by case analysis, and the flow's
# design repair passes over every net that they hold constant: run T7 left
# the test_mode net, the reset bypasses behind it and the test enable of the
# regional gates at up to 1.3 ns of slew. They are repaired here with the
# case analysis lifted, and it is set again for the stages that follow.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose
