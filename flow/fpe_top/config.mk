export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))../..)

export PLATFORM = asap7
export DESIGN_NAME = fpe_top
export DESIGN_NICKNAME = fpe_top

# sources
# The partition's RTL stays in the list. Its Liberty view makes it a black box here.
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(PROJECT_DIR)/design.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/fpe_top.func.sdc
export TOP_SDC = $(SDC_FILE)

# partition and SRAM views
# The partition's abstract is written from its own flow, one corner a session.
export PORT_VIEWS ?= $(PROJECT_DIR)/build/fpe_top/views
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(PORT_VIEWS)/fpe_port.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(PORT_VIEWS)/fpe_port_slow.lib
# The partition's GDS joins the top's at the merge.
export ADDITIONAL_GDS = $(PORT_VIEWS)/fpe_port.gds

# libraries and corners
# LVT comes first because it gives the flops, clock gates and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PORT_VIEWS)/fpe_port_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PORT_VIEWS)/fpe_port_fast.lib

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

# test_mode or scan_en opens every clock gate that synthesis adds
export TEST_MODE_PORT = test_mode
export CLOCK_GATE_TEST_OR = OR2x2_ASAP7_75t_L

# floorplan
# The die is sized from the partition's abstract, the SRAMs and the top's cells after the scan swap.
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/fpe_top/floorplan.tcl
export PARTITION_CHANNEL = 8.0
export BUFFER_STRIP = 2.16
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/fpe_top/partition_placement.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/fpe_top/pin_placement.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/fpe_top/macro_placement.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(PROJECT_DIR)/flow/fpe_top/pdn.tcl

# scan
# The partitions bring chains 0 to 19. The top's own flops form chains 20 to 24.
export SCAN_ENABLE_PORT = scan_en
export SCAN_CHAINS = core_clk {20 21 22 23} ring_clk {24}
export SCAN_NOT_LAST = *stage1*
export SCAN_OUT_BUFFER = BUFx4_ASAP7_75t_R

# placement
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/fpe_top/gate_placement.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/fpe_top/place_stitch.tcl
export HOLD_SLACK_MARGIN = 15
# Design repair keeps slews this share (percent) under the limit, as in the
# partition; the nets behind the test controls get the same margin after the
# tree (flow/fpe_top/post_cts.tcl).
export SLEW_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# clock tree
# Timing is repaired in the post hook, once the SRAM clocks hang on the register tree and the SDC's port
# budgets have found their reference registers.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/fpe_top/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/fpe_top/post_cts.tcl
# scan_en and the clock gates' test enable get buffer trees before the tree (flow/scripts/test_trees.tcl):
# the partition's run R1 routed scan_en as one 10,641-pin net.
export TEST_TREE_NETS = scan_en clock_gate_test_enable
export TEST_TREE_BUFFER = BUFx4_ASAP7_75t_R
export TEST_TREE_FANOUT = 24
# Every synthesis gate below a regional gate is split into leaf copies, as
# in the partition (flow/scripts/cts_prepare.tcl).
export LEAF_GATE_CELL = ICGx2_ASAP7_75t_L
export LEAF_GATE_FLOPS = 24
# The core_clk trunk and spine (flow/fpe_top/trunk.tcl): its buffers and
# the spine's height above the partitions in um. The trunk's buffers and
# the ten regional gates are SLVT, about 15% faster a stage than LVT: in
# LVT the partition pins read 257 to 267 ps with global-route parasitics
# (trial X5), over their 250 ps budget, with five stages and about 50 ps
# of wire between the port and a partition pin.
export TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
export TRUNK_SPINE_OFFSET = 3.0
# The ten regional gates: a partition gate drives a partition's clock pin,
# a region's gate the root of its tree.
export TRUNK_GATE = ICGx5_ASAP7_75t_SL
# The top regions and the ungated branch are brought to the partitions'
# latency by chains of delay buffers (flow/fpe_top/balance.tcl).
# PORT_CORE_LATENCY is the middle of the partition's late latencies from its
# core_clk pin to its registers at the slow corner in ps, and
# PORT_CORE_LATENCY_MAX the latest (trunk report of run R6: 264.8 to 321.7).
export TRUNK_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export PORT_CORE_LATENCY = 293
export PORT_CORE_LATENCY_MAX = 322
# Each SRAM's clock pin gets a buffer of its own, fed from the tree so that
# the pin is clocked about SRAM_CLOCK_LEAD ps ahead of its earliest input
# register (design review R8).
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export SRAM_CLOCK_BUFFER_DELAY = 25
export SRAM_CLOCK_LEAD = 50
# No SRAM clock pin stands more than SRAM_SKEW_LIMIT ps ahead of the latest
# register of the block at the tree stage's trial route, 15 ps inside the
# 100 ps block-wide skew for the trial route's error (flow/fpe_top/balance.tcl).
export SRAM_SKEW_LIMIT = 85

# routing
# M8 and M9 carry only the supply mesh.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
# Global route leaves detailed route the last overflow. Every east-west wire of the top runs in the strip
# above the partitions or over the SRAMs, and after the clock tree about 170 edges stayed over from the
# tenth to the fifteenth congestion iteration (run F1), where more iterations only cost time.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -verbose -allow_congestion
# Clock nets lose the tree's double spacing, M4 and M6 get more global-route capacity, and the incremental
# routes after repair allow congestion too (flow/fpe_top/pre_global_route.tcl, from run T5's log).
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/fpe_top/pre_global_route.tcl
# ASAP7 has no antenna rules, and the repair after detailed route found nothing to mend but spent over
# 20 minutes on the partition (run R1) before a second detailed route.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# The top's ECO runs in the router's session (flow/fpe_top/post_detail_route.tcl, flow/fpe_top/eco.tcl).
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/fpe_top/post_detail_route.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/fpe_top/pre_final_report.tcl

# eco
# The timing ECO after detailed route (flow/scripts/eco.tcl), as in the
# partition: hold repaired to this margin in ps with the routed wires'
# parasitics, at the slow and fast corners. Run T9, without it, ended with
# hold at -17.7 ps (fast), -9.0 ps (typical) and -8.2 ps (slow).
export ECO_HOLD_MARGIN = 10
