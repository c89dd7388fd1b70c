# timing ECO on the routed database
# Sourced after detailed route, in the same session, so that the second
# detailed route only mends the nets that the repair changed. A run that
# loaded the routed database afresh rerouted every net: its incremental
# global route gave every net new guides, and detailed route then stood at
# 755,890 violations and 22 GB after a third of its first pass.
set block [ord::get_db_block]
set margin $::env(ECO_HOLD_MARGIN)
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

# parasitics of the routed wires
# extract_parasitics drops the router's patches (run R3 lost them all and
# failed sign-off's routing and DRC checks on minimum area and corner
# spacing), so the database is written before the ECO and after each of
# its detailed routes, ahead of the next extraction.
# One extraction serves both corners, since the kit's rules hold one model,
# but each corner reads it in its own right: with a single read_spef the
# fast corner's hold read 6 ps off sign-off's. The resizer estimates each
# net that it changes from the incremental global route, and every other
# net keeps its extracted parasitics, read after the estimate.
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

proc eco_report { label } {
  puts "eco $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# The setup margin covers the gap between the estimate of a repaired net and
# its routed wire. The first try of run R6 read the rsp_valid fan-out into
# the clock gate _91559_ 9.1 ps short of setup on a 73 ps wire, where global
# route had read +0.1 ps, and the ECO then repaired hold alone.
set setup_margin 10
set rounds 3

define_process_corner -ext_model_index 0 X
eco_extract
eco_report before

source $::env(PROJECT_DIR)/flow/scripts/hold_fix.tcl
for { set round 1 } { $round <= $rounds } { incr round } {
  # -slack_max is in the SDC's unit, ps: run R4, which gave it in seconds,
  # selected only endpoints below 0 ps and left its worst hold at +1.0 ps
  set short [find_timing_paths -path_delay min -slack_max $margin \
    -group_path_count 1000 -endpoint_path_count 1]
  set late [find_timing_paths -path_delay max -slack_max 0 \
    -group_path_count 1000 -endpoint_path_count 1]
  puts "eco round $round: [llength $late] endpoints short of setup,\
    [llength $short] with hold slack under $margin ps"
  if { [llength $short] == 0 && [llength $late] == 0 } {
    break
  }

  # what the repair may change
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # No buffer removal: in run R10 the setup repair of round 2 took two hold
  # buffers out of the path from cfg_enable into enable_core, which had
  # +6.4 ps of setup, to reach the 10 ps margin, and left its hold at
  # -20.7 ps, which a third round then had to mend.
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin $margin -setup_margin 0 -verbose

  # endpoints that repair_timing leaves (RSZ-0064)
  hold_fix $margin eco${round}_hold

  # legalise, then route again every net on a new, resized or moved cell
  detailed_placement
  set touched [dict create]
  set added 0
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $masters $name] } {
      incr added
    } elseif { [dict get $masters $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
      incr changed
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] } {
        continue
      }
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco round $round: $added cells added, $changed resized or moved, [dict size $touched] nets to route again"

  global_route -end_incremental -allow_congestion
  detailed_route {*}$::all_args
  if { ![design_is_routed] } {
    error "eco: nets left unrouted in round $round"
  }
  set ::eco_routed 1

  # the routed database, then the parasitics of the new wires
  report_design_area
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  eco_extract
  eco_report round_$round
}
