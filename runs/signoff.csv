name,figure,value
fpe_port,bench_port_gbps,13.604
fpe_port,cell_area_um2,9568.2
fpe_port,core_area_um2,15714
fpe_port,die_area_um2,16312.9
fpe_port,excepted_endpoints,23360
fpe_port,exceptions,16
fpe_port,hold_slack_ns,0.001192
fpe_port,max_delays_ns,6
fpe_port,period_ns,1
fpe_port,power_mw,18.3077
fpe_port,setup_slack_ns,0.010248
fpe_port,synth_cells,51370
fpe_port,timed_endpoints,44786
fpe_port,wire_length_um,328047
fpe_top,bench_port_gbps,13.604
fpe_top,cell_area_um2,7222.52
fpe_top,core_area_um2,107138
fpe_top,die_area_um2,108562
fpe_top,excepted_endpoints,21256
fpe_top,exceptions,18
fpe_top,hold_slack_ns,0.004026
fpe_top,max_delays_ns,11
fpe_top,period_ns,1
fpe_top,power_mw,134.52
fpe_top,setup_slack_ns,0.003828
fpe_top,synth_cells,36415
fpe_top,timed_endpoints,45095
fpe_top,wire_length_um,698592
