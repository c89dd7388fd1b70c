export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))../..)

export PLATFORM = asap7
export DESIGN_NAME = fpe_port
export DESIGN_NICKNAME = fpe_port

# sources
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(PROJECT_DIR)/designs/fpe_port.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/fpe_port.func.sdc
export PORT_SDC = $(SDC_FILE)

# libraries and corners
# LVT comes first because it gives the flops, clock gates and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/scripts/synth.tcl
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS = 8
# The response capture registers take rsp_* straight from the pins, so
# their enable stays in the data path (run G1: -85.7 ps on their gate).
# After flattening, the parser's rsp_key_q goes by the partition's name
# frame_data_key.
export CLOCK_GATE_EXCLUDE = *rsp_*_q frame_data_key

# floorplan
# The core is sized from the cell area after the scan swap, so the
# utilization holds for the netlist that is placed.
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/floorplan.tcl
export FLOORPLAN_UTILIZATION = 52
# Height over width. The four partitions stand side by side along the top's
# south edge, and at 2.4 the top comes out 1.2 times as wide as tall at 52%
# utilization; at 1.94 it was 1.44.
export FLOORPLAN_ASPECT = 2.4
export FLOORPLAN_MARGIN = 1.08
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/scripts/port_pins.tcl
export PIN_LAYER = M5
export PDN_TCL = $(PROJECT_DIR)/flow/scripts/port_pdn.tcl
export PDN_STRAP_M5 = 0.120 0.072 5.400 0.300
export PDN_STRAP_M6 = 0.288 0.096 5.400 0.513

# scan
export SCAN_ENABLE_PORT = scan_en
export TEST_MODE_PORT = test_mode
export CLOCK_GATE_TEST_OR = OR2x2_ASAP7_75t_L
export SCAN_CHAINS = core_clk {0 1 2 3} mac_clk {4}
export SCAN_NOT_LAST = *stage1*
export SCAN_OUT_BUFFER = BUFx4_ASAP7_75t_R

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
# Margins are in ps, the time unit of the kit's Liberty. Hold inside a
# partition reads a few ps worse in flat timing than alone.
export HOLD_SLACK_MARGIN = 15
# Design repair at placement and global route keeps slews this share
# (percent) under the limit: run R3 ended 1.9 ps over the 0.32 ns limit on
# 8 pins at the fast corner once sign-off had extracted the routed wires.
export SLEW_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# clock tree
# Every synthesis clock gate is split into copies that each drive at most
# LEAF_GATE_FLOPS registers, so that a gate is clocked one stage ahead of
# its registers instead of ahead of a whole subtree.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/cts_prepare.tcl
export LEAF_GATE_CELL = ICGx2_ASAP7_75t_L
export LEAF_GATE_FLOPS = 24
# Timing repair waits for the port budgets of the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/post_cts.tcl
# scan_en and the clock gates' test enable get buffer trees after the leaf
# gate copies (flow/scripts/test_trees.tcl): run R1 routed scan_en as one
# 10,641-pin net.
export TEST_TREE_NETS = scan_en clock_gate_test_enable
export TEST_TREE_BUFFER = BUFx4_ASAP7_75t_R
export TEST_TREE_FANOUT = 24

# after detailed route
# The routed database is written and the step ends before the stock antenna
# check, which stood for over 45 minutes in runs R1 and R2 on the scan_en
# net; ASAP7 has no antenna rules and sign-off runs its own check.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/post_detail_route.tcl

# eco
# The timing ECO after detailed route (flow/scripts/eco.tcl) repairs setup
# and then hold to this margin in ps with the routed wires' parasitics. Sign-off's hold
# at the fast corner read up to 6 ps apart from the flow's, and hold inside
# the partition reads a few ps worse in flat timing than alone.
export ECO_HOLD_MARGIN = 10
