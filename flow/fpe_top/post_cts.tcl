set block [ord::get_db_block]

# the net at the root of a built tree, above its buffers
proc clock_root {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|CLKBUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# the nearest register of the same gated clock in the fan-in of an SRAM input, searched breadth first
proc input_register {iterm root} {
  set frontier [list [$iterm getNet]]
  set seen {}
  for {set depth 0} {$depth < 30 && [llength $frontier]} {incr depth} {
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
        if {[[clock_root [[$inst findITerm CLK] getNet]] getName] eq $root} {
          return $inst
        }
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
  return ""
}

# SRAM clock pins one tree level ahead of the registers that drive them
# Each pin joins the net that feeds the leaf buffer of a register behind its address, about 50 ps
# early, so the SRAM's input hold is met without hold buffers on its 300 inputs. Without such a register
# the pin goes back on its regional gate's own net.
dict for {name original} $::sram_clocks {
  set sram [$block findInst $name]
  set register [input_register [$sram findITerm "addr_in\[0\]"] $original]
  set net [$block findNet $original]
  if {$register ne ""} {
    set leaf [[$register findITerm CLK] getNet]
    set buffer [[$leaf getFirstOutput] getInst]
    set net $leaf
    if {[regexp {^(BUF|CLKBUF)} [[$buffer getMaster] getName]]} {
      set net [[$buffer findITerm A] getNet]
    }
  }
  [$sram findITerm clk] connect $net
  puts "post_cts: $name clocked from [$net getName]"
}

# port budgets from the built tree, then repair
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
