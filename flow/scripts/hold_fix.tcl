# hold repair endpoint by endpoint
# repair_timing buffers the driver of a short path, which also delays every
# other path through that driver, and it stopped short of some endpoints:
# at the partition's enable input the path had 18.6 ps of setup slack and
# a whole buffer did not fit (run R2), and on two scan inputs of the top's
# key store with 830 ps of setup slack it inserted and removed the same
# buffers for over 1,300 iterations (run T6). Here each endpoint below the
# margin gets, on its own short path, a slower threshold voltage on a cell
# while setup holds, or a buffer at the input pin nearest the endpoint that
# has setup slack to spare, until it reaches the margin.
source $::env(PROJECT_DIR)/flow/scripts/data_path.tcl

proc hold_fix { margin prefix { rounds 12 } } {
  set slower {_SL _L _L _R}
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin \
                      -group_path_count 5000 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [[$path_end vertex] pin]]
  }
  set swapped 0
  set added 0
  set short 0
  foreach endpoint $endpoints {
    for { set round 0 } { $round < $rounds } { incr round } {
      set hold [get_property [get_pins $endpoint] slack_min]
      if { $hold >= $margin } {
        break
      }
      set cells {}
      set inputs {}
      foreach pin [data_path_pins $endpoint min] {
        set master [get_property [$pin instance] ref_name]
        if { [get_property $pin direction] eq "output" } {
          if { ![regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram|fpe_port)} $master] } {
            lappend cells [get_full_name [$pin instance]]
          }
        } elseif { [get_property $pin direction] eq "input" } {
          lappend inputs [list [get_full_name $pin] [get_property $pin slack_max]]
        }
      }

      # a buffer where setup has room for it, else a slower cell
      set best [lindex [lsort -real -decreasing -index 1 $inputs] 0]
      if { $best ne "" && [lindex $best 1] >= 40 + 2 * ($margin - $hold) } {
        # insert_buffer appends a number to the name that it is given, and
        # returns the buffer, or nothing where the top's guard refused it;
        # a slower cell may then still serve
        set name ${prefix}_$added
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list [lindex $best 0]] \
          -buffer_name $name -net_name ${name}_net]
        if { $buffer ne "" } {
          incr added
          continue
        }
      }
      set changed 0
      foreach name $cells {
        set inst [get_cells $name]
        set master [get_property $inst ref_name]
        set candidate $master
        foreach {from to} $slower {
          if { [string match *$from $master] } {
            set candidate [string range $master 0 end-[string length $from]]$to
            break
          }
        }
        if { $candidate eq $master || [get_lib_cells -quiet */$candidate] eq "" } {
          continue
        }
        replace_cell $inst $candidate
        if { [get_property [get_pins $endpoint] slack_max] < 0
             || [get_property [get_pins $endpoint] slack_min] <= $hold } {
          replace_cell $inst $master
          continue
        }
        incr swapped
        set changed 1
        break
      }
      if { !$changed } {
        break
      }
    }
    if { [get_property [get_pins $endpoint] slack_min] < 0 } {
      incr short
      puts [format "hold fix: %s left at %.1f ps, setup %.1f ps" $endpoint \
        [get_property [get_pins $endpoint] slack_min] [get_property [get_pins $endpoint] slack_max]]
    }
  }
  puts "hold fix: [llength $endpoints] endpoints under $margin ps, $added buffers, $swapped cells to a slower threshold, $short left below 0 ps"
  return [expr { $added + $swapped }]
}
