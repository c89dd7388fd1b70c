# pins of the data path to an endpoint, endpoint first
# find_timing_paths lists a path's pins from the endpoint back to the start.
# With propagated clocks the start is the clock port, and the list runs on
# from the launching register through its clock tree. The walk ends at the
# launching register's clock pin, so no caller sees a tree cell. Ports are
# left out.
proc data_path_pins { endpoint delay } {
  set pins [[[find_timing_paths -to $endpoint -path_delay $delay] path] pins]
  if { [get_full_name [lindex $pins 0]] ne $endpoint } {
    if { [get_full_name [lindex $pins end]] ne $endpoint } {
      error "data path: the path to $endpoint neither begins nor ends there"
    }
    set pins [lreverse $pins]
  }
  set data {}
  foreach pin $pins {
    if { [$pin is_top_level_port] } {
      continue
    }
    if { [get_property $pin direction] eq "input" && [get_property $pin is_clock] } {
      break
    }
    lappend data $pin
  }
  return $data
}
