include = "signoff/fpe_port.limits.toml"
design = "designs/fpe_port.json"

[files]
synth = "build/fpe_port/results/asap7/fpe_port/base/1_2_yosys.v"
odb = "build/fpe_port/results/asap7/fpe_port/base/6_final.odb"
gds = "build/fpe_port/results/asap7/fpe_port/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fpe_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fpe_port.shift.sdc"]

# The MAC times its stream against mac_clk at the partition's pin.
[[timing.port]]
name = "mac_*"
input_ns = [0.0, 1.9]
output_ns = [0.0, 1.9]
against = "pin"

# Registers at the top face these ports on the same balanced core_clk tree.
[[timing.port]]
name = "r*_*"
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name = "evt_*"
output_ns = [0.0, 0.8]

[[timing.port]]
name = "cfg_enable"
input_ns = [0.0, 0.8]

# Chain 4 shifts on mac_clk, the others on core_clk.
[[timing.port]]
name = "scan_*[4]"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# An x4 buffer at the top drives every input and about 20 um of top wire
# and a register pin load every output.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops, stitches their chains and opens the clock gates on scan_en or test_mode after synthesis"
