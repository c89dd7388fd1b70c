source /opt/signoff/sdc.tcl

# core clock, gated at the top
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# mac clock, 212.5 MHz plus 100 ppm
create_clock -name mac_clk -period 4705 [get_ports mac_clk]
set_clock_uncertainty -setup 140 [get_clocks mac_clk]
set_clock_uncertainty -hold 10 [get_clocks mac_clk]

# function mode
# The scan flops keep their checks on SI with scan_en held low, so the flow
# still repairs hold on the shift paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
# Every input, the gated core clock included, comes from an x4 buffer or
# register at the top, and every output loads about 20 um of top wire and a
# register pin.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# mac interface
# The MAC times its stream against mac_clk at this pin, and the clock tree
# inside is ours, so the budgets count from the clock edge at the port.
set mac_inputs [get_ports {mac_rx_valid mac_rx_data* mac_rx_sof* mac_rx_eof* mac_rx_half mac_tx_ready}]
set mac_outputs [get_ports {mac_rx_ready mac_tx_valid mac_tx_data* mac_tx_sof* mac_tx_eof* mac_tx_half}]
set_input_delay -clock mac_clk -max 1900 $mac_inputs
set_input_delay -clock mac_clk -min 0 $mac_inputs
set_output_delay -clock mac_clk -max 1900 $mac_outputs
set_output_delay -clock mac_clk -min 0 $mac_outputs

# lookup, response, event and configuration interface
# Both ends are registers on the balanced core_clk tree, so the budgets count
# from the mean register arrival (Interface of suwon-fpe, Port budgets).
# Requests, events and the enable cross the block: 800 ps of the 1000 ps
# cycle are left to the top's register and wire, and 170 ps to the
# partition's own register and pin buffer after the setup uncertainty. The
# response is registered beside the partition, and rsp_valid enables 347
# capture registers, so it splits the cycle at 500 ps.
set core_outside [at_mean_arrival core_clk]
set response_inputs [get_ports {rsp_*}]
set core_inputs [get_ports {cfg_enable}]
set core_outputs [get_ports {req_* evt_*}]
set_input_delay {*}$core_outside -max 500 $response_inputs
set_input_delay {*}$core_outside -min 0 $response_inputs
set_input_delay {*}$core_outside -max 800 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 800 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# scan interface
# Chains 0 to 3 shift on core_clk and chain 4 on mac_clk.
set_input_delay {*}$core_outside -max 500 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core_outside -max 500 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set mac_outside [at_mean_arrival mac_clk]
set_input_delay {*}$mac_outside -max 2000 [get_ports {scan_in[4]}]
set_input_delay {*}$mac_outside -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$mac_outside -max 2000 [get_ports {scan_out[4]}]
set_output_delay {*}$mac_outside -min 0 [get_ports {scan_out[4]}]

# resets
# Both reset pins enter reset synchronizers in both clocks, so only their
# assertion is timed, bounded to one core cycle and without a hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n mac_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n mac_rst_n}]

# clock crossings
# The two FIFOs and the enable and status synchronizers are the only paths
# between the clocks. Gray pointer bits and FIFO words must each settle
# within one core cycle, so that a pointer seen in the other clock never
# runs ahead of its data, and hold does not apply between unrelated clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mac_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mac_clk]
set_false_path -hold -from [get_clocks mac_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mac_clk]
