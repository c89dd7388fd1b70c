source /opt/signoff/sdc.tcl

# every clock at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
create_clock -name mac_clk -period 10000 [get_ports mac_clk]
set_clock_uncertainty -setup 140 [get_clocks mac_clk]
set_clock_uncertainty -hold 10 [get_clocks mac_clk]

# shift mode
# Scan enable opens every clock gate and selects the scan inputs, and test
# mode takes the resets straight from their pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads, as in function mode
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# scan chains
# The tester drives and samples the chains at the partition's pins through
# the top's chain ports, so 4 ns of the 10 ns cycle are left outside.
set core_outside [at_mean_arrival core_clk]
set mac_outside [at_mean_arrival mac_clk]
set_input_delay {*}$core_outside -max 4000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core_outside -max 4000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$mac_outside -max 4000 [get_ports {scan_in[4]}]
set_input_delay {*}$mac_outside -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$mac_outside -max 4000 [get_ports {scan_out[4]}]
set_output_delay {*}$mac_outside -min 0 [get_ports {scan_out[4]}]

# functional ports keep their function mode budgets
set mac_inputs [get_ports {mac_rx_valid mac_rx_data* mac_rx_sof* mac_rx_eof* mac_rx_half mac_tx_ready}]
set mac_outputs [get_ports {mac_rx_ready mac_tx_valid mac_tx_data* mac_tx_sof* mac_tx_eof* mac_tx_half}]
set_input_delay -clock mac_clk -max 1900 $mac_inputs
set_input_delay -clock mac_clk -min 0 $mac_inputs
set_output_delay -clock mac_clk -max 1900 $mac_outputs
set_output_delay -clock mac_clk -min 0 $mac_outputs
set core_inputs [get_ports {rsp_* cfg_enable}]
set core_outputs [get_ports {req_* evt_*}]
set_input_delay {*}$core_outside -max 800 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 800 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# resets
# Under test mode the reset pins reach every register's reset logic, and
# the tester changes them only between shifts, so they get half a cycle.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {core_rst_n mac_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n mac_rst_n}]

# clock crossings
# The chains never cross between the clocks, and the FIFO paths keep their
# function mode bound so that shift changes nothing across them.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mac_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mac_clk]
set_false_path -hold -from [get_clocks mac_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mac_clk]
