# before the top's global route
#
# Run T5 stopped in the stage's incremental route after repair (GRT-0232)
# and spent most of its 4,035 s of global route in rounds that each dropped
# the non-default rule of one clock net. Four things follow from its log.

# 1. and 2. Clock nets without the tree's non-default rule, and more of M4
# and M6 for global route
source $::env(PROJECT_DIR)/flow/fpe_top/grt_settings.tcl

# 3. The stage's incremental routes may leave overflow too
# The stock stage gives -allow_congestion only to its first route; its
# incremental routes after repair_design and repair_timing stop on any
# overflow left (GRT-0232), and default to 50 congestion iterations each.
# Detailed route takes the last overflow, as it does after the first route.
if { [info procs ::fpe_global_route_stock] == "" } {
  rename ::global_route ::fpe_global_route_stock
  proc ::global_route { args } {
    if { [lsearch -exact $args -end_incremental] >= 0 } {
      if { [lsearch -exact $args -allow_congestion] < 0 } {
        lappend args -allow_congestion
      }
      if { [lsearch -exact $args -congestion_iterations] < 0 } {
        lappend args -congestion_iterations 15
      }
    }
    uplevel 1 [list ::fpe_global_route_stock {*}$args]
  }
}

# 4. Hold repair endpoint by endpoint
# In run T6 the stage's repair_timing brought hold TNS from -988 ps to
# -10.7 ps within 120 iterations, and then inserted and removed the same
# buffers for over 1,300 more on two scan inputs of the key store that had
# 830 ps of setup slack (-max_iterations did not stop it). The stage's
# repair_timing now repairs setup only, and flow/scripts/hold_fix.tcl
# repairs hold to the same margin, kept off the clock tree and against the
# partitions' earliest outputs (flow/fpe_top/hold_guard.tcl).
source $::env(PROJECT_DIR)/flow/scripts/hold_fix.tcl
source $::env(PROJECT_DIR)/flow/fpe_top/hold_guard.tcl
if { [info procs ::fpe_repair_timing_stock] == "" } {
  rename ::repair_timing ::fpe_repair_timing_stock
  proc ::repair_timing { args } {
    if { [lsearch -exact $args -setup] >= 0 || [lsearch -exact $args -hold] >= 0 } {
      uplevel 1 [list ::fpe_repair_timing_stock {*}$args]
      return
    }
    # the branches as this route reads them, once (flow/fpe_top/balance.tcl)
    if { ![info exists ::fpe_branches_reported] } {
      set ::fpe_branches_reported 1
      set ::balance_stage report
      source $::env(PROJECT_DIR)/flow/fpe_top/balance.tcl
    }
    uplevel 1 [list ::fpe_repair_timing_stock -setup {*}$args]
    # The scan inputs' port nets are held so that repair keeps their port
    # buffers (flow/scripts/scan_stitch.tcl), and insert_buffer stops on a
    # held net (run T8: RSZ-3017 at scan_in_buffer_21/A), so they are
    # released while hold is repaired.
    set held {}
    foreach port [[ord::get_db_block] getBTerms] {
      set net [$port getNet]
      if { $net ne "NULL" && [$port getIoType] eq "INPUT" && [$net isDoNotTouch] } {
        $net setDoNotTouch 0
        lappend held $net
      }
    }
    hold_repair_top $::env(HOLD_SLACK_MARGIN) grt_hold 0
    foreach net $held {
      $net setDoNotTouch 1
    }
    # The stage repairs slew before timing, and nothing repaired it after
    # hold_fix's 3,579 buffers in run T9, which ended with 211 pins over the
    # slew limit at SS (the key broadcast among them).
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
  }
}
