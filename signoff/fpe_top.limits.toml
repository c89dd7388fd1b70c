kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 1.5            # top share of 2% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeram7_64x256 = 3.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "mac_clk*"
modes = ["func"]
period_ns = 4.705            # 212.5 MHz plus 100 ppm
uncertainty_ns = [0.010, 0.140]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "mac_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.140]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = "mac*_rx_*"
modes = ["func"]
input_ns = [0.0, 1.9]
output_ns = [0.0, 1.9]

[[timing.port]]
name = "mac*_tx_*"
modes = ["func"]
input_ns = [0.0, 1.9]
output_ns = [0.0, 1.9]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[goal]]                       # workload run, FIGURE port_gbps
figure = "bench_port_gbps"
min = 13.598                   # 13.6 Gb/s less 100 ppm
