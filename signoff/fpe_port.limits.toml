kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 0.5            # partition share of 2% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "mac_clk"
modes = ["func"]
period_ns = 4.705            # 212.5 MHz plus 100 ppm
uncertainty_ns = [0.010, 0.140]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "mac_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.140]
