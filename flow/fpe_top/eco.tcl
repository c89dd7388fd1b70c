# timing, slew and clock-slew ECO of the top, in the detailed router's session
# Sourced by flow/fpe_top/post_detail_route.tcl after detailed route, in the
# same session, so that each of the ECO's detailed routes only mends the nets
# that it changed. Loaded afresh from the routed database (with its
# global-route guides), the same ECO's detailed route read the design anew
# and stood at 2.2 million violations after 80% of its first pass, where
# the route stage's second pass in its own session had 369.
#
# Why: in run T10 the route stage's ECO (flow/scripts/eco.tcl, the
# partition's) mended hold only. On the routed wires the top then missed
# setup by 45.9 ps on 121 endpoints (SRAM write data of contexts 2, 3 and
# 0, the key broadcast into rsp_key, the top's leaf gate enables), 214 pins
# at the slow corner broke the 0.32 ns slew limit (weak cells such as INVx1
# and OAI22x1 on the long nets of the strip above the partitions), and
# three registers of the ungated tree got a clock slew of 65.5 ps at the
# typical corner (limit 60 ps). The global-route stage had read setup +0.98
# ps after its repair: its estimate of those long nets was about 45 ps
# faster than the routed wires.
#
# A round, on the routed wires' parasitics at the slow and fast corners:
# 1. register clock pins whose slew at the slow corner is over
#    ::eco_clock_slew hang on a buffer of their own at their centroid, fed
#    from their leaf net;
# 2. repair_design mends slew and capacitance to SLEW_MARGIN percent;
# 3. repair_timing mends setup to ::eco_setup_margin ps;
# 4. repair_timing and flow/scripts/hold_fix.tcl mend hold to
#    ECO_HOLD_MARGIN ps, as the partition's ECO does, kept off the clock
#    tree and with the partitions' outputs derated early
#    (flow/fpe_top/hold_guard.tcl);
# then new and resized cells are legalised with every other cell locked, the
# wires of every net on a new, resized or moved cell are destroyed, and an
# incremental global route and detailed route route them again. The
# database is written after each round; another round follows only if the
# extracted wires still miss setup, hold, slew, capacitance or clock slew.
set block [ord::get_db_block]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

# The ECO's settings, in the SDC's units (ps). ::eco_setup_margin covers the
# gap between the estimate of a repaired net and its routed wire.
# ::eco_clock_slew is at the slow corner: sign-off limits clock slew to 60
# ps at the typical corner, where the ungated tree's leaf to counters_open
# read 65.5 ps in run T10 and the slow corner 67.8 ps, since the wire
# dominates; 55 ps leaves room for the typical corner. Clock gates' clock
# pins are left alone: a buffer ahead of a regional gate would move a whole
# region against the trunk's balance.
set ::eco_setup_margin 15
set ::eco_hold_margin $::env(ECO_HOLD_MARGIN)
set ::eco_clock_slew 55
set ::eco_clock_buffer BUFx12f_ASAP7_75t_L
# One round. In run T14 the second round's repair_design stopped on
# RSZ-0074 (no global route to both pins of a net that round 1 had routed
# again: _08136_, u_ctx2.wait_length[1][7]) after round 1 had left setup at
# -9.4 ps on two endpoints and seven INVx1 RVT drivers of long nets up to
# 348 ps of slew. What a round leaves goes to the threshold-voltage swap on
# the routed database (make top-swap, flow/scripts/swap_eco.tcl), which
# changes no wire.
set ::eco_rounds 1
source $::env(PROJECT_DIR)/flow/scripts/hold_fix.tcl
source $::env(PROJECT_DIR)/flow/fpe_top/hold_guard.tcl
source $::env(PROJECT_DIR)/flow/fpe_top/grt_settings.tcl

# parasitics of the routed wires
# extract_parasitics drops the router's patches from the database in memory
# (run R3), so the database is written after each detailed route, which puts
# them back from the router's own copy, and before the next extraction. The
# resizer estimates each net that it changes from its incremental global
# route; every other net keeps its extracted parasitics, read after the
# estimate.
define_process_corner -ext_model_index 0 X
proc eco_extract { } {
  global_route -start_incremental
  estimate_parasitics -global_routing
  set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# register clock pins over the clock slew limit
proc eco_clock_sinks { } {
  set sinks {}
  foreach pin [get_pins -hierarchical */CLK] {
    if { ![get_property $pin is_clock] } {
      continue
    }
    if { [string match ICG* [get_property [$pin instance] ref_name]] } {
      continue
    }
    set slew [get_property $pin slew_max]
    if { $slew ne "" && $slew > $::eco_clock_slew } {
      lappend sinks $pin
    }
  }
  return $sinks
}

# the figures of a round; returns 1 if anything is left to mend
proc eco_report { label } {
  puts "eco $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  set clocks [llength [eco_clock_sinks]]
  puts "eco $label: $slews pins over their slew limit, $caps over their capacitance limit,\
    $clocks register clock pins over $::eco_clock_slew ps"
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
    > $::env(REPORTS_DIR)/6_eco_${label}_electrical.rpt
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 \
    -fields {slew cap fanout} > $::env(REPORTS_DIR)/6_eco_${label}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 \
    -fields {slew cap fanout} > $::env(REPORTS_DIR)/6_eco_${label}_hold.rpt
  return [expr { [sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0
                 || $slews || $caps || $clocks }]
}

proc eco_round { round } {
  set block [ord::get_db_block]
  # what the round may change: every cell's master, place and status
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
  }

  # 1. clock slew
  set by_net [dict create]
  foreach pin [eco_clock_sinks] {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend by_net [[$iterm getNet] getName] [list $pin $iterm]
  }
  set clock_buffers 0
  dict for {net_name sinks} $by_net {
    set sx 0
    set sy 0
    foreach sink $sinks {
      lassign $sink pin iterm
      lassign [$iterm getAvgXY] ok x y
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
    }
    # by the resizer, which keeps the estimate's state: buffers made by odb
    # stop the next repair (EST-0104)
    set dbu [$block getDbUnitsPerMicron]
    set cx [expr { double($sx) / [llength $sinks] / $dbu }]
    set cy [expr { double($sy) / [llength $sinks] / $dbu }]
    set name eco${round}_clkbuf_$clock_buffers
    set buffer [insert_buffer -buffer_cell $::eco_clock_buffer \
      -net [get_nets -of_objects [lindex $sinks 0 0]] \
      -load_pins [lmap sink $sinks { lindex $sink 0 }] -location [list $cx $cy] \
      -buffer_name $name -net_name ${name}_net]
    # insert_buffer appends a number to the names that it is given
    set buffer [sta::sta_to_db_inst $buffer]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    puts "eco: clock buffer [$buffer getName] at [$buffer getLocation] for\
      [llength $sinks] sinks of $net_name (their centroid $cx $cy um)"
    incr clock_buffers
  }

  # 2. slew and capacitance
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN) -verbose

  # 3. setup
  # no buffer removal, which takes hold buffers out of short paths (run R10)
  repair_timing -setup -setup_margin $::eco_setup_margin -repair_tns 100 -skip_buffer_removal -verbose

  # 4. hold, as in the route stage's ECO, off the clock tree and against the
  # partitions' earliest outputs (flow/fpe_top/hold_guard.tcl)
  hold_repair_top $::eco_hold_margin eco${round}_hold 1
  eco_report repaired_$round

  # legalise new and resized cells, every other cell locked
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $masters $name]
         && [lindex [dict get $masters $name] 0] eq [[$inst getMaster] getName]
         && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $masters $name] } {
      set status [lindex [dict get $masters $name] 3]
      if { [$inst getPlacementStatus] ne $status } {
        $inst setPlacementStatus $status
      }
    }
  }
  check_placement

  # route again every net on a new, resized or moved cell
  set touched [dict create]
  set added 0
  set changed 0
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $masters $name] } {
      incr added
    } else {
      lassign [dict get $masters $name] master x y
      if { $master ne [[$inst getMaster] getName] } {
        incr changed
      } elseif { [list $x $y] ne [$inst getLocation] } {
        incr moved
      } else {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] } {
        continue
      }
      dict set touched [$net getName] $net
    }
  }
  set removed 0
  dict for {name record} $masters {
    if { [$block findInst $name] eq "NULL" } {
      incr removed
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco round $round: $clock_buffers clock buffers, $added cells added, $changed resized,\
    $moved moved, $removed removed, [dict size $touched] nets to route again"

  global_route -end_incremental -allow_congestion -congestion_iterations 15

  detailed_route {*}$::all_args
  if { ![design_is_routed] } {
    error "eco: nets left unrouted in round $round"
  }

  report_design_area
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
}

set places [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
detailed_placement
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [dict get $places [$inst getName]] ne [$inst getLocation] } {
    incr moved
  }
}
if { $moved } {
  error "eco: the detailed placer moved $moved cells of the routed database"
}
eco_extract
set left [eco_report before]
for { set round 1 } { $left && $round <= $::eco_rounds } { incr round } {
  eco_round $round
  eco_extract
  set left [eco_report after_$round]
}
puts "eco done: [expr { $left ? {violations left} : {clean} }] after [expr { $round - 1 }] rounds"
