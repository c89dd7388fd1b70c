source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# mac clocks, 212.5 MHz plus 100 ppm
foreach port {0 1 2 3} {
  create_clock -name mac_clk$port -period 4705 [get_ports mac_clk$port]
}
set_clock_uncertainty -setup 140 [get_clocks mac_clk*]
set_clock_uncertainty -hold 10 [get_clocks mac_clk*]

# ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# function mode
# scan shift and the test bypasses stay off in function mode
set_case_analysis 0 [get_ports {scan_en test_mode}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM views are typical only, so they get twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# drivers and loads
# a MAC or ring neighbour register drives each input and loads each output across about 50 um of wire
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# mac interfaces
foreach port {0 1 2 3} {
  set mac_outside [at_mean_arrival mac_clk$port]
  set mac_inputs [get_ports -filter "direction == input" "mac${port}_rx_* mac${port}_tx_*"]
  set mac_outputs [get_ports -filter "direction == output" "mac${port}_rx_* mac${port}_tx_*"]
  set_input_delay {*}$mac_outside -max 1900 $mac_inputs
  set_input_delay {*}$mac_outside -min 0 $mac_inputs
  set_output_delay {*}$mac_outside -max 1900 $mac_outputs
  set_output_delay {*}$mac_outside -min 0 $mac_outputs
}

# ring interface
# The ring neighbour's registers may be clocked as early as the ring_clk edge at this pin, which is up to
# 230 ps ahead of the mean arrival at ours (228 ps at the slow corner in run T11), so input hold counts
# from that much earlier and output setup gets that much less, and hold repair sees the ring_clk tree.
# Counted from the mean arrival alone, the inputs hid a hold miss of 112 ps at the fast corner (run T11,
# Design review S2). One reference serves both limits of a port, since OpenSTA keeps one per clock edge.
set ring_outside [at_mean_arrival ring_clk]
set ring_pin_lead 230
set_input_delay {*}$ring_outside -max 5000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min [expr {-$ring_pin_lead}] [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max [expr {5000 + $ring_pin_lead}] [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# scan interface
# chain 5i+4 of each partition and chain 24 run on their own clocks, every other chain on core_clk
# The scan ports count from the mean arrival of their clock at the registers, as the other ports do,
# so that a chain's first flop sees the whole budget; the mac_clk chains' registers lie inside the
# partitions, so their ports count from the clock pin. Chain 24's ports get the ring's lead.
set core_outside [at_mean_arrival core_clk]
set core_chains {}
foreach bit {0 1 2 3 5 6 7 8 10 11 12 13 15 16 17 18 20 21 22 23} {
  lappend core_chains "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set_input_delay {*}$core_outside -max 200 [get_ports -filter "direction == input" $core_chains]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" $core_chains]
set_output_delay {*}$core_outside -max 200 [get_ports -filter "direction == output" $core_chains]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" $core_chains]
foreach port {0 1 2 3} {
  set bit [expr {5 * $port + 4}]
  set_input_delay -clock mac_clk$port -max 200 [get_ports "scan_in\[$bit\]"]
  set_input_delay -clock mac_clk$port -min 0 [get_ports "scan_in\[$bit\]"]
  set_output_delay -clock mac_clk$port -max 200 [get_ports "scan_out\[$bit\]"]
  set_output_delay -clock mac_clk$port -min 0 [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$ring_outside -max 200 [get_ports {scan_in[24]}]
set_input_delay {*}$ring_outside -min [expr {-$ring_pin_lead}] [get_ports {scan_in[24]}]
set_output_delay {*}$ring_outside -max [expr {200 + $ring_pin_lead}] [get_ports {scan_out[24]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[24]}]

# Scan data moves only while scan_en is high, which this mode holds low, but the scan flops keep their
# checks on SI, so the paths from the scan inputs and to the scan outputs stay timed here: the flow,
# which reads only this mode, then repairs their hold for shift mode too (run T7, which left them out,
# missed shift hold by 516 ps at the top's scan inputs).

# resets
# core_rst_n, ring_rst_n and mac_rst_n0-3 enter synchronizers (mac_rst_n also the gate controller's), so they
# are bounded to one core period and have no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n mac_rst_n*}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n mac_rst_n*}]

# each partition synchronizes its own resets inside, so the paths to its reset pins get the same bound
set_max_delay 1000 -ignore_clock_latency -to [get_pins {u_port*/core_rst_n u_port*/mac_rst_n}]
set_false_path -hold -to [get_pins {u_port*/core_rst_n u_port*/mac_rst_n}]

# ring bridge
# a request or response word is held stable while its flag crosses two synchronizer stages,
# so a path between ring_clk and core_clk only has to land within one core period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
