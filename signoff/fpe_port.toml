include = "signoff/fpe_port.limits.toml"
design = "designs/fpe_port.json"

[vars]
work = "build/fpe_port/results/asap7/fpe_port/base"

[files]
synth = "$work/1_2_yosys.v"
odb = "$work/6_final.odb"
gds = "$work/6_final.gds"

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
# The response is registered beside the partition and splits the cycle at
# 500 ps; requests cross the block and leave the top 800 ps.
[[timing.port]]
name = "req_*"
output_ns = [0.0, 0.8]

[[timing.port]]
name = "rsp_*"
input_ns = [0.0, 0.5]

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

# clock-domain crossings
# The two FIFOs, the enable and status synchronizers and the reset
# synchronizers are the only paths between core_clk and mac_clk.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mac_rst_n"]
modes = ["func"]
reason = "outside reset pins, released through fpe_reset_sync on each clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "mac_rst_n"]
modes = ["shift"]
reason = "test_mode passes the reset pins around the synchronizers, and they stay steady while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["enable_core", "rx_stopped", "u_rx_fifo.rd_gray", "u_rx_fifo.rd_count[4]", "u_rx_fifo.u_wr_gray_sync.async_in", "u_tx_fifo.rd_gray", "u_tx_fifo.rd_count[4]", "u_tx_fifo.u_wr_gray_sync.async_in"]
reason = "Gray pointers of both FIFOs (synthesis names the top bit of each read pointer after its binary count, and each write pointer after the synchronizer's input); the port enable into mac_clk and the receive status into core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.words", "u_tx_fifo.words"]
reason = "FIFO words, read only behind the synchronized write pointer"

# The partition asks for whole 4-byte words, so the two low bits of the
# request length are zero by design (Interface of suwon-fpe, Lookup).
[[allow]]
what = "constant_output"
names = ["req_length[0]", "req_length[1]"]
reason = "lengths count 4-byte words; the low two bits of req_length are zero by design"
