include = "signoff/fpe_top.limits.toml"
design = "design.json"

[vars]
work = "build/fpe_top/results/asap7/fpe_top/base"
views = "build/fpe_top/views"
port = "build/fpe_port/results/asap7/fpe_port/base"

[files]
synth = "$work/1_2_yosys.v"
odb = "$work/6_final.odb"
gds = "$work/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fpe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fpe_top.shift.sdc"]

# Port budgets beyond the locked ones, as the SDC of each mode sets them. The neighbours on both edges
# are registers about 50 um away, which a BUFx4 and 4 fF stand for.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "mac*"
modes = ["shift"]
input_ns = [0.0, 1.9]
output_ns = [0.0, 1.9]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 5.0]

# the partition, hardened once and placed four times
[[macro]]
name = "fpe_port"
lef = "$views/fpe_port.lef"
gds = "$port/6_final.gds"
lib = { slow = "$views/fpe_port_slow.lib", typical = "$views/fpe_port_typical.lib", fast = "$views/fpe_port_fast.lib" }

# the kit ships no usable model of either SRAM
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops before placement and the top's chains 20 to 24 are stitched after it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside reset pins, released through fpe_reset_sync on each clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode passes the reset pins around the synchronizers, and they stay steady while the chains shift"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan data moves only while scan_en is high, which function mode holds low"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_toggle", "u_bridge.acknowledge_toggle", "u_bridge.core_alive"]
reason = "ring bridge handshake toggles"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.request_opcode", "u_bridge.request_address", "u_bridge.request_data"]
reason = "request, with its write data, held on ring_clk until the core side has seen its toggle"

# The flat netlist names the bridge's data register after the top's net (bridge_data).
[[crossing]]
scheme = "qualified"
from = ["bridge_data", "bridge_ok"]
reason = "the bridge's read data and result, held on core_clk from the acknowledge toggle until the next request; the ring node reads them once the synchronized acknowledge shows the bridge idle"

[[crossing]]
scheme = "synchroniser"
from = ["mac_rst_n*"]
to = ["u_gate_ctrl.u_mac_sync.stage1"]
reason = "the MAC reset pins are read as a port's running flag through fpe_sync on core_clk"

# A partition's pin is no flip-flop, so the reset scheme cannot follow it; the partition's own sign-off
# run checks the synchronizers behind its reset pins.
[[crossing]]
scheme = "other"
from = ["mac_rst_n*"]
to = ["u_port*.mac_rst_n"]
modes = ["func"]
reason = "outside MAC reset pins, released inside each partition through fpe_reset_sync on each clock"

[[crossing]]
scheme = "other"
from = ["u_core_rst.stage2"]
to = ["u_port*.core_rst_n"]
modes = ["func"]
reason = "the synchronized core reset, released inside each partition through fpe_reset_sync on its mac_clk"

[[crossing]]
scheme = "static"
from = ["u_port*.req_length"]
reason = "req_length[1:0] of each partition are tied low: lengths count 4-byte words"

# die outline at the RTL freeze
# The top's floorplan sizes the die for 52% utilization around the
# partitions and SRAMs: 359.856 x 300.240 um = 108,043 um2 with the
# partition of run R1 (run T5). The partition of run R2 is 0.27 um wider and
# 0.54 um taller, so the outline is held to 108,600 um2.
[[goal]]
figure = "die_area_um2"
max = 108600
