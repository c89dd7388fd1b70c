# top regions and the ungated branch at the partitions' latency
# The plan builds the top regions to the partitions' latency, and balances
# the ungated branch to the common leaf latency. The tree builder builds
# each gate's net on its own, so after the tree each top regional gate and
# the ungated branch's buffer get a chain of TRUNK_DELAY_BUFFER cells between
# the spine and their clock input, until the middle of their registers'
# late arrivals at the slow corner (halfway between the earliest and the
# latest) is within half a buffer of the partitions' registers: the mean
# arrival at the partitions' core_clk pins plus PORT_CORE_LATENCY, the
# middle of the partition's latencies from the pin to its registers. The
# block-wide skew is the spread of all of them, so the middles are matched
# rather than the means.
# Sourced three times by flow/fpe_top/post_cts.tcl: with ::balance_stage set
# to subtrees before the SRAM clocks are placed, to branches after, and to
# routed last (see there); and by flow/fpe_top/pre_global_route.tcl with
# ::balance_stage set to report, which only prints the branches as the
# stage's global route reads them.
set block [ord::get_db_block]
set db [ord::get_db]
set delay_master [$db findMaster $::env(TRUNK_DELAY_BUFFER)]
if { $delay_master eq "NULL" } {
  utl::error FLW 33 "balance: no cell $::env(TRUNK_DELAY_BUFFER)"
}
if { $::balance_stage ni {routed report} } {
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# the head of each branch, a top regional gate or the ungated buffer, and the
# root buffer of the tree builder's register subtree on the way, if any
# The tree builder splits a net that drives both clock gates and registers
# into a subtree for the gates and one for the registers (the net's name
# with _regs), and balances them at the gates' clock pins, so the registers
# behind the leaf gates arrive a gate's delay after the others.
proc branch_head { inst { pin CLK } } {
  set term [$inst findITerm $pin]
  set regs_root ""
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
    set name [$inst getName]
    if { [regexp {^u_cg_(ctx[0-3]|keys|ring)\.} $name] || $name eq "core_clk_ungated_root" } {
      return [list $inst $regs_root]
    }
    # the tree builder's nets below it end in _regs too: the highest counts
    if { [string match *_regs [$net getName]] } {
      set regs_root $inst
    }
    set term [$inst findITerm A]
    if { $term eq "NULL" } {
      set term [$inst findITerm CLK]
    }
    if { $term eq "NULL" } {
      return ""
    }
  }
}

set branches [dict create]
set regs_pins [dict create]
set regs_head [dict create]
set gated_of [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
    continue
  }
  set found [branch_head $inst]
  if { $found ne "" } {
    lassign $found head regs_root
    set pin "[$inst getName]/CLK"
    dict lappend branches [$head getName] $pin
    if { $regs_root ne "" } {
      dict lappend regs_pins [$regs_root getName] $pin
      dict set regs_head [$regs_root getName] [$head getName]
    } else {
      dict lappend gated_of [$head getName] $pin
    }
  }
}
if { [dict size $branches] != 7 } {
  utl::error FLW 34 "balance: [dict size $branches] branches found, not 7: [dict keys $branches]"
}

proc middle_late { pins } {
  set arrivals [lmap pin $pins { get_property [get_pins $pin] arrival_max_rise }]
  expr { ([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2 }
}

# one more chain buffer between the spine and the head
proc delay_step { head index { tag delay } } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(TRUNK_DELAY_BUFFER)]
  set input [$head findITerm CLK]
  if { $input eq "NULL" } {
    set input [$head findITerm A]
  }
  set upstream [$input getNet]
  set name "[string map {. _} [$head getName]]_$tag$index"
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $net
  $input disconnect
  $input connect $net
  lassign [$head getLocation] x y
  $buffer setLocation [expr { $x - ($index + 1) * [$master getWidth] }] $y
  $buffer setPlacementStatus PLACED
}

# chain buffers ahead of head until the middle of pins reaches target
proc delay_until { head pins target } {
  set before [middle_late $pins]
  set late $before
  set added 0
  set step 0.0
  while { $target - $late > $step / 2 && $added < 40 } {
    delay_step $head $added
    incr added
    estimate_parasitics -placement
    set now [middle_late $pins]
    set step [expr { ($now - $before) / $added }]
    set late $now
    # after the first buffer, the rest of the chain goes in at once
    if { $added == 1 && $step > 0 } {
      set more [expr { int(round(($target - $late) / $step)) - 1 }]
      for { set i 0 } { $i < $more } { incr i } {
        delay_step $head $added
        incr added
      }
      if { $more > 0 } {
        estimate_parasitics -placement
        set late [middle_late $pins]
        set step [expr { ($late - $before) / $added }]
      }
    }
  }
  return [list $before $added $late]
}

if { $::balance_stage eq "subtrees" } {
  # first the register subtrees to the leaf gates' registers of their branch
  dict for {root pins} $regs_pins {
    set name [dict get $regs_head $root]
    if { ![dict exists $gated_of $name] } {
      continue
    }
    set gated [middle_late [dict get $gated_of $name]]
    lassign [delay_until [$block findInst $root] $pins $gated] before added late
    puts [format "balance: %s, %d registers of %s, centred on %.1f ps against %.1f ps behind the leaf gates, %d delay buffers, now %.1f ps" \
      $name [llength $pins] $root $before $gated $added $late]
  }
} elseif { $::balance_stage eq "report" } {
  foreach port {0 1 2 3} {
    puts [format "balance (report): partition %d pin at %.1f ps" $port [get_property [get_pins u_port$port/core_clk] arrival_max_rise]]
  }
  dict for {name pins} $branches {
    set arrivals [lmap pin $pins { get_property [get_pins $pin] arrival_max_rise }]
    puts [format "balance (report): %s %.1f to %.1f ps, centred on %.1f ps" $name \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [middle_late $pins]]
  }
} elseif { $::balance_stage eq "routed" } {
  # Run T9 read the tree stage's estimate of clock wires (M5) optimistic:
  # with the routed wires the partition pins came 35 to 40 ps later than
  # estimated, the key store and ring regions 0 to 36 ps, and the context
  # regions 42 to 150 ps, so the regions no longer met the partitions.
  # Here the tree is global-routed once, with the global-route stage's
  # settings, and the regions and the ungated branch are balanced again on
  # those parasitics, which read every branch of T9 within 10 to 25 ps of
  # the routed figures and in the same order: chain buffers come off a
  # branch that stands late and go on one that stands early. The trial
  # route is then dropped, and the stage goes on with placement
  # parasitics; the global-route stage routes afresh. (Balanced inside the
  # global-route stage instead, run T10's first attempt stopped in the
  # stage's repair_timing with EST-0104, inconsistent parasitics state.)
  # In trial X5 (run T9's placement) this brought every register of the top
  # within 486 to 568 ps and the worst hold from -55 ps to -16 ps before
  # repair.
  source $::env(PROJECT_DIR)/flow/fpe_top/grt_settings.tcl
  pin_access
  # the arguments of GLOBAL_ROUTE_ARGS (flow/fpe_top/config.mk), which the
  # flow clears in the tree stage
  global_route -congestion_iterations 15 -allow_congestion
  estimate_parasitics -global_routing
  set pin_sum 0.0
  foreach port {0 1 2 3} {
    set pin_sum [expr { $pin_sum + [get_property [get_pins u_port$port/core_clk] arrival_max_rise] }]
  }
  set target [expr { $pin_sum / 4 + $::env(PORT_CORE_LATENCY) }]
  puts [format "balance (routed): partition pins at %.1f ps on average, target %.1f ps" [expr { $pin_sum / 4 }] $target]
  set plan {}
  set shift_of [dict create]
  dict for {name pins} $branches {
    set head [$block findInst $name]
    set before [middle_late $pins]
    # the chain above the head, nearest first
    set chain {}
    set input [$head findITerm CLK]
    if { $input eq "NULL" } {
      set input [$head findITerm A]
    }
    while { 1 } {
      set driver [[$input getNet] getFirstOutput]
      if { $driver eq "NULL" } {
        break
      }
      set inst [$driver getInst]
      if { [[$inst getMaster] getName] ne $::env(TRUNK_DELAY_BUFFER) || ![string match "[string map {. _} $name]_*delay*" [$inst getName]] } {
        break
      }
      lappend chain $inst
      set input [$inst findITerm A]
    }
    # a chain buffer with its wire, from the tree stage's figures
    set step 22.0
    set change [expr { int(round(($target - $before) / $step)) }]
    # The chain buffer on the spine stays, so that no spine net changes:
    # in trial X5 taking the whole chain of context region 0 off put its
    # gate on the west arm, whose incremental route then read partition
    # 0's pin 17 ps later than a fresh global route of the same netlist.
    if { $change < 1 - [llength $chain] } {
      set change [expr { min(0, 1 - [llength $chain]) }]
    }
    lappend plan $name $head $chain $change
    puts [format "balance (routed): %s, %d registers, %.1f to %.1f ps, centred on %.1f ps, chain of %d, %+d delay buffers" \
      $name [llength $pins] [tcl::mathfunc::min {*}[lmap pin $pins { get_property [get_pins $pin] arrival_max_rise }]] \
      [tcl::mathfunc::max {*}[lmap pin $pins { get_property [get_pins $pin] arrival_max_rise }]] \
      $before [llength $chain] $change]
  }
  foreach {name head chain change} $plan {
    if { $change < 0 } {
      foreach buffer [lrange $chain 0 [expr { -$change - 1 }]] {
        set out [[$buffer findITerm Y] getNet]
        set up [[$buffer findITerm A] getNet]
        foreach term [$out getITerms] {
          if { [$term getInst] != $buffer } {
            $term disconnect
            $term connect $up
          }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out
      }
    } else {
      for { set i 0 } { $i < $change } { incr i } {
        delay_step $head $i routed_delay
      }
    }
  }

  # SRAM clock pins inside the block-wide skew
  # The SRAM clock pins lead their input registers (flow/fpe_top/post_cts.tcl),
  # and with the regions' spread a lead of 50 ps put them up to 108 ps ahead
  # of the latest register (run T16). Each SRAM whose pin, with its region's
  # chain change, would stand more than SRAM_SKEW_LIMIT ahead of the latest
  # register of the block gets delay buffers ahead of its clock buffer; the
  # hold repair then covers the inputs that lose their lead.
  set window_max -1e9
  foreach {name head chain change} $plan {
    set arrivals [lmap pin [dict get $branches $name] { get_property [get_pins $pin] arrival_max_rise }]
    set window_max [expr { max($window_max, [tcl::mathfunc::max {*}$arrivals] + $change * $step) }]
    dict set shift_of $name [expr { $change * $step }]
  }
  foreach port {0 1 2 3} {
    set pin_late [get_property [get_pins u_port$port/core_clk] arrival_max_rise]
    set window_max [expr { max($window_max, $pin_late + $::env(PORT_CORE_LATENCY_MAX)) }]
  }
  set floor [expr { $window_max - $::env(SRAM_SKEW_LIMIT) }]
  set late_srams {}
  foreach inst [$block getInsts] {
    if { ![string match fakeram7_* [[$inst getMaster] getName]] } {
      continue
    }
    set name [$inst getName]
    set buffer [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    set found [branch_head $inst clk]
    if { $found eq "" } {
      utl::error FLW 35 "balance: no branch above the clock of $name"
    }
    set branch [[lindex $found 0] getName]
    set expected [expr { [get_property [get_pins $name/clk] arrival_max_rise] + [dict get $shift_of $branch] }]
    puts [format "balance (routed): %s clock expected at %.1f ps, floor %.1f ps (latest register %.1f ps)" \
      $name $expected $floor $window_max]
    # under half a chain buffer short stays, inside the limit's margin
    if { $expected < $floor - 10 } {
      lappend late_srams $name $buffer [expr { $floor - $expected }]
    }
  }
  if { [llength $late_srams] } {
    # one buffer each to measure its step on placement parasitics, then the rest
    estimate_parasitics -placement
    set base [dict create]
    foreach {name buffer need} $late_srams {
      dict set base $name [get_property [get_pins $name/clk] arrival_max_rise]
      delay_step $buffer 0 window
    }
    estimate_parasitics -placement
    # A trial of this stage read the chains' buffers on global-route
    # parasitics 1.1 to 1.3 times as slow as on placement parasitics, and
    # whole steps rounded up put three SRAM pins 18 to 43 ps past the floor,
    # each ps of it lost to hold on the SRAM's inputs, so the count is rounded.
    foreach {name buffer need} $late_srams {
      set sram_step [expr { 1.25 * ([get_property [get_pins $name/clk] arrival_max_rise] - [dict get $base $name]) }]
      set count [expr { $sram_step > 0 ? max(1, min(12, int(round($need / $sram_step)))) : 1 }]
      for { set i 1 } { $i < $count } { incr i } {
        delay_step $buffer $i window
      }
      puts [format "balance (routed): %s %.1f ps short of the floor, %d delay buffers of %.1f ps" \
        $name $need $count $sram_step]
    }
  }
  estimate_parasitics -placement
} else {
  set pin_sum 0.0
  foreach port {0 1 2 3} {
    set pin_sum [expr { $pin_sum + [get_property [get_pins u_port$port/core_clk] arrival_max_rise] }]
  }
  set target [expr { $pin_sum / 4 + $::env(PORT_CORE_LATENCY) }]
  puts [format "balance: partition pins at %.1f ps on average, target %.1f ps" [expr { $pin_sum / 4 }] $target]

  # then each branch to the partitions
  dict for {name pins} $branches {
    lassign [delay_until [$block findInst $name] $pins $target] before added late
    puts [format "balance: %s, %d registers, late arrivals centred on %.1f ps, %d delay buffers, now %.1f ps" \
      $name [llength $pins] $before $added $late]
  }
}
if { $::balance_stage ne "report" } {
  detailed_placement
}
