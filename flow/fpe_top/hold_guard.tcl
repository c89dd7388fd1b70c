# hold repair at the top: off the clock tree, and against the partitions' earliest outputs
# Sourced by flow/fpe_top/pre_global_route.tcl and flow/fpe_top/eco.tcl,
# after flow/scripts/hold_fix.tcl. Both repairs call hold_repair_top.
#
# 1. Off the clock tree. With propagated clocks a hold path runs on from
# the launching register through its clock tree to the clock port. In run
# T12 flow/scripts/hold_fix.tcl, which then walked every pin of the path,
# put two buffers (grt_hold_524 and grt_hold_523) between the leaf gate
# _58981_ and its tree, which clocked its 24 registers (u_ctx2.wait_*) 25
# ps after every other top register at the slow corner and took the
# block-wide skew to 100.1 ps against 100. The script now stops its walk at
# the launching register's clock pin. The guard stays as well: while
# hold_fix runs, insert_buffer and replace_cell refuse a pin or a cell on a
# net that the tree builder marked as a clock (signal type CLOCK), and the
# refusals are counted. An endpoint so refused is left to the ECO's
# repair_timing -hold, which never buffers a clock net.
#
# 2. The partitions' earliest outputs. A partition's timing view holds one
# arc per output for both limits, and write_timing_model fills it from the
# latest path: at the fast corner of run T12 the view gave u_port3's
# req_offset[18] 210.2 ps from the partition's clock pin, with the SDC's
# early derate, where flat timing over both netlists read 198.4 ps, and the
# five boundary endpoints below 15 ps of hold into u_ctx3 read 11.4 to
# 11.7 ps less slack flat than at the top (flat func fast hold -0.2 ps, on
# the view +11.3 ps). While hold is repaired, the partitions' cell delays
# get an early derate of ::hold_partition_early instead of the SDC's 0.95:
# 0.06 of a 225 ps output arc is 13.5 ps, over the 11.7 ps seen. Setup and
# every later report see the SDC's derate again.
set ::hold_partition_early 0.89
set ::hold_sdc_early 0.95

proc hold_clock_net { db_net } {
  expr { $db_net ne "NULL" && [$db_net getSigType] eq "CLOCK" }
}

proc hold_guard_on { } {
  set ::hold_guard_refused 0
  if { [info procs ::hold_guard_insert_buffer] == "" } {
    rename ::insert_buffer ::hold_guard_insert_buffer
    rename ::replace_cell ::hold_guard_replace_cell
  }
  proc ::insert_buffer { args } {
    set at [lsearch -exact $args -load_pins]
    if { $at >= 0 } {
      foreach name [lindex $args [expr { $at + 1 }]] {
        if { [hold_clock_net [[sta::sta_to_db_pin [get_pins $name]] getNet]] } {
          incr ::hold_guard_refused
          puts "hold guard: no buffer at $name, on a clock net"
          return ""
        }
      }
    }
    uplevel 1 [list ::hold_guard_insert_buffer {*}$args]
  }
  proc ::replace_cell { inst master } {
    foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
      if { [$iterm isInputSignal] || [$iterm isOutputSignal] } {
        if { [hold_clock_net [$iterm getNet]] } {
          incr ::hold_guard_refused
          return 0
        }
      }
    }
    uplevel 1 [list ::hold_guard_replace_cell $inst $master]
  }
}

proc hold_guard_off { } {
  rename ::insert_buffer ""
  rename ::replace_cell ""
  rename ::hold_guard_insert_buffer ::insert_buffer
  rename ::hold_guard_replace_cell ::replace_cell
  puts "hold guard: $::hold_guard_refused changes on clock nets refused"
}

proc hold_partitions { } {
  set partitions {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq "fpe_port" } {
      lappend partitions [$inst getName]
    }
  }
  if { [llength $partitions] != 4 } {
    error "hold guard: [llength $partitions] partitions found, not 4"
  }
  return [get_cells $partitions]
}

# hold repair to a margin: the stock repair where asked, then hold_fix
proc hold_repair_top { margin prefix stock } {
  set partitions [hold_partitions]
  set_timing_derate -early -cell_delay $::hold_partition_early $partitions
  if { $stock } {
    repair_timing -hold -hold_margin $margin -setup_margin 0 -verbose
  }
  hold_guard_on
  set code [catch { hold_fix $margin $prefix } result]
  hold_guard_off
  set_timing_derate -early -cell_delay $::hold_sdc_early $partitions
  if { $code } {
    error $result
  }
  return $result
}
