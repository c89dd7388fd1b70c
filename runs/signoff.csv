name,figure,value
fpe_port,bench_port_gbps,13.604
fpe_port,cell_area_um2,9380.9
fpe_port,core_area_um2,15405.3
fpe_port,die_area_um2,15998.3
fpe_port,excepted_endpoints,22786
fpe_port,exceptions,16
fpe_port,hold_slack_ns,0.003575
fpe_port,max_delays_ns,6
fpe_port,period_ns,1
fpe_port,power_mw,18.3442
fpe_port,setup_slack_ns,0.000449
fpe_port,synth_cells,50268
fpe_port,timed_endpoints,43670
fpe_port,wire_length_um,322063
