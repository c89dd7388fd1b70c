name,figure,value
fpe_port,bench_port_gbps,13.604
fpe_port,cell_area_um2,9590.02
fpe_port,core_area_um2,15746.4
fpe_port,die_area_um2,16345.9
fpe_port,excepted_endpoints,23354
fpe_port,exceptions,16
fpe_port,hold_slack_ns,0.001477
fpe_port,max_delays_ns,6
fpe_port,period_ns,1
fpe_port,power_mw,18.5321
fpe_port,setup_slack_ns,0.011101
fpe_port,synth_cells,51324
fpe_port,timed_endpoints,44774
fpe_port,wire_length_um,330500
fpe_top,bench_port_gbps,13.604
fpe_top,cell_area_um2,6992.47
fpe_top,core_area_um2,107138
fpe_top,die_area_um2,108562
fpe_top,excepted_endpoints,20620
fpe_top,exceptions,18
fpe_top,hold_slack_ns,0.008964
fpe_top,max_delays_ns,11
fpe_top,period_ns,1
fpe_top,power_mw,135.341
fpe_top,setup_slack_ns,0.007647
fpe_top,synth_cells,35611
fpe_top,timed_endpoints,43937
fpe_top,wire_length_um,676978
