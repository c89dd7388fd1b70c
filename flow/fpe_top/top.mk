# top fpe_top
TOP_CONFIG := $(CURDIR)/flow/fpe_top/config.mk
TOP_WORK := $(CURDIR)/build/fpe_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/fpe_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/fpe_top/base
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_VIEWS := $(TOP_WORK)/views
TOP_EARLY ?= $(TOP_WORK)/early
# the thread count of the top of record (T14), as for the partition
TOP_THREADS ?= 12
TOP_ORFS := $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_THREADS) \
  'DONT_USE_CELLS=$(PORT_DONT_USE)' PORT_VIEWS=$(TOP_VIEWS)

# stage inputs by content
TOP_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
TOP_SYNTH_INPUTS := $(TOP_RTL) constraints/fpe_top.func.sdc \
  flow/fpe_top/config.mk flow/scripts/synth.tcl
TOP_FLOORPLAN_INPUTS := flow/scripts/scan_swap.tcl flow/fpe_top/floorplan.tcl \
  flow/fpe_top/partition_placement.tcl flow/fpe_top/pin_placement.tcl \
  flow/fpe_top/macro_placement.tcl flow/fpe_top/pdn.tcl
TOP_PLACE_INPUTS := flow/fpe_top/gate_placement.tcl flow/fpe_top/place_stitch.tcl flow/scripts/scan_stitch.tcl
# PORT_VIEW_STAGE final takes the views from the routed partition; cts
# (CI) from a tree built on a copy of the placed partition, without repair.
PORT_VIEW_STAGE ?= final
PORT_VIEW_HASH := $(if $(filter cts,$(PORT_VIEW_STAGE)),$(PORT_PLACE_HASH),$(PORT_FINAL_HASH))
PORT_VIEW_STAMP := $(if $(filter cts,$(PORT_VIEW_STAGE)),place-$(PORT_PLACE_HASH),final-$(PORT_FINAL_HASH))
TOP_VIEWS_HASH := $(call content_hash,$(PORT_VIEW_HASH) $(PORT_VIEW_STAGE) views,flow/scripts/write_views.tcl)
# Synthesis reads the partition's view only for its ports, which the RTL
# already gives; the floorplan and every later stage read the views.
TOP_SYNTH_HASH := $(call content_hash,$(FLOW_HOME) $(PORT_DONT_USE) $(TOP_RTL),$(TOP_SYNTH_INPUTS))
TOP_FLOORPLAN_HASH := $(call content_hash,$(TOP_SYNTH_HASH) $(TOP_VIEWS_HASH),$(TOP_FLOORPLAN_INPUTS))
TOP_PLACE_HASH := $(call content_hash,$(TOP_FLOORPLAN_HASH),$(TOP_PLACE_INPUTS))

.PHONY: top-views top-synth top-floorplan top-place top-report top-early check-floorplan-top clean-top ci
top-views: $(TOP_STAMPS)/views-$(TOP_VIEWS_HASH)
top-synth: $(TOP_STAMPS)/synth-$(TOP_SYNTH_HASH)
top-floorplan: $(TOP_STAMPS)/floorplan-$(TOP_FLOORPLAN_HASH)
top-place: $(TOP_STAMPS)/place-$(TOP_PLACE_HASH)

# partition views from its routed database
# Each corner's Liberty is written in a session of its own, since with
# several corners loaded every view would get the slow clock-to-output and
# hide hold misses, and from the SDC without set_driving_cell
# (flow/scripts/write_views.tcl).
TOP_PORT_WORK := $(TOP_WORK)/port
TOP_PORT_RESULTS := $(TOP_PORT_WORK)/results/asap7/fpe_port/base
TOP_PORT_ORFS := $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PORT_CONFIG) WORK_HOME=$(TOP_PORT_WORK) NUM_CORES=4 \
  'DONT_USE_CELLS=$(PORT_DONT_USE)'
$(TOP_STAMPS)/views-$(TOP_VIEWS_HASH): | $(PORT_STAMPS)/$(PORT_VIEW_STAMP)
	rm -f $(TOP_STAMPS)/views-* $(TOP_STAMPS)/floorplan-* $(TOP_STAMPS)/place-* $(TOP_STAMPS)/cts-* \
	  $(TOP_STAMPS)/grt-* $(TOP_STAMPS)/route-* $(TOP_STAMPS)/final-*
	mkdir -p $(TOP_VIEWS) $(TOP_STAMPS)
ifeq ($(PORT_VIEW_STAGE),cts)
	rm -rf $(TOP_PORT_WORK)
	mkdir -p $(TOP_PORT_RESULTS)
	cp $(PORT_RESULTS)/3_place.odb $(PORT_RESULTS)/3_place.sdc $(TOP_PORT_RESULTS)/
	$(TOP_PORT_ORFS) POST_CTS_TCL= do-cts
	for corner in slow typical fast; do \
	  $(TOP_PORT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl CORNERS=$$corner VIEW_SOURCE=4_cts \
	    'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES)' || exit 1; \
	  cp $(TOP_PORT_RESULTS)/fpe_port_$$corner.lib $(TOP_VIEWS)/ || exit 1; \
	done
	cp $(TOP_PORT_RESULTS)/fpe_port.lef $(TOP_VIEWS)/
else
	for corner in slow typical fast; do \
	  $(PORT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl CORNERS=$$corner \
	    'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES)' || exit 1; \
	  cp $(PORT_RESULTS)/fpe_port_$$corner.lib $(TOP_VIEWS)/ || exit 1; \
	done
	cp $(PORT_RESULTS)/fpe_port.lef $(PORT_RESULTS)/6_final.gds $(TOP_VIEWS)/
	mv $(TOP_VIEWS)/6_final.gds $(TOP_VIEWS)/fpe_port.gds
endif
	touch $@

# The flow's synthesis reads the partition's Liberty view as a black box, so
# the views must exist, though their timing does not reach the netlist.
$(TOP_STAMPS)/synth-$(TOP_SYNTH_HASH): | $(TOP_STAMPS)/views-$(TOP_VIEWS_HASH)
	mkdir -p $(TOP_STAMPS)
	rm -f $(TOP_STAMPS)/synth-* $(TOP_STAMPS)/floorplan-* $(TOP_STAMPS)/place-* $(TOP_STAMPS)/cts-* \
	  $(TOP_STAMPS)/grt-* $(TOP_STAMPS)/route-* $(TOP_STAMPS)/final-*
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(TOP_STAMPS)/floorplan-$(TOP_FLOORPLAN_HASH): | $(TOP_STAMPS)/synth-$(TOP_SYNTH_HASH) $(TOP_STAMPS)/views-$(TOP_VIEWS_HASH)
	rm -f $(TOP_STAMPS)/floorplan-* $(TOP_STAMPS)/place-* $(TOP_STAMPS)/cts-* $(TOP_STAMPS)/grt-* $(TOP_STAMPS)/route-* $(TOP_STAMPS)/final-*
	$(TOP_ORFS) do-floorplan
	touch $@

# through global placement
$(TOP_STAMPS)/place-$(TOP_PLACE_HASH): | $(TOP_STAMPS)/floorplan-$(TOP_FLOORPLAN_HASH)
	rm -f $(TOP_STAMPS)/place-* $(TOP_STAMPS)/cts-* $(TOP_STAMPS)/grt-* $(TOP_STAMPS)/route-* $(TOP_STAMPS)/final-*
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# legalization, clock tree and its repair, routing, fill and GDS
TOP_CTS_INPUTS := flow/fpe_top/pre_cts.tcl flow/fpe_top/post_cts.tcl flow/fpe_top/trunk.tcl flow/fpe_top/balance.tcl flow/fpe_top/grt_settings.tcl \
  flow/scripts/cts_prepare.tcl flow/scripts/test_trees.tcl
TOP_CTS_HASH := $(call content_hash,$(TOP_PLACE_HASH),$(TOP_CTS_INPUTS))
TOP_GRT_HASH := $(call content_hash,$(TOP_CTS_HASH),flow/fpe_top/pre_global_route.tcl flow/fpe_top/grt_settings.tcl flow/scripts/hold_fix.tcl \
  flow/scripts/data_path.tcl flow/fpe_top/hold_guard.tcl)
TOP_ROUTE_HASH := $(call content_hash,$(TOP_GRT_HASH),flow/fpe_top/post_detail_route.tcl flow/fpe_top/eco.tcl)
TOP_SWAP_HASH := $(call content_hash,$(TOP_ROUTE_HASH),flow/scripts/swap_eco.tcl flow/scripts/data_path.tcl flow/fpe_top/skew_swap.tcl)
TOP_FINAL_HASH := $(call content_hash,$(TOP_SWAP_HASH),flow/fpe_top/pre_final_report.tcl)
.PHONY: top-cts top-grt top-route top-swap top-final
top-cts: $(TOP_STAMPS)/cts-$(TOP_CTS_HASH)
top-grt: $(TOP_STAMPS)/grt-$(TOP_GRT_HASH)
top-route: $(TOP_STAMPS)/route-$(TOP_ROUTE_HASH)
top-swap: $(TOP_STAMPS)/swap-$(TOP_SWAP_HASH)
top-final: $(TOP_STAMPS)/final-$(TOP_FINAL_HASH)

$(TOP_STAMPS)/cts-$(TOP_CTS_HASH): | $(TOP_STAMPS)/place-$(TOP_PLACE_HASH)
	rm -f $(TOP_STAMPS)/cts-* $(TOP_STAMPS)/grt-* $(TOP_STAMPS)/route-* $(TOP_STAMPS)/final-*
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-cts
	touch $@

# global route with its repair
$(TOP_STAMPS)/grt-$(TOP_GRT_HASH): | $(TOP_STAMPS)/cts-$(TOP_CTS_HASH)
	rm -f $(TOP_STAMPS)/grt-* $(TOP_STAMPS)/route-* $(TOP_STAMPS)/final-*
	$(TOP_ORFS) do-5_1_grt
	touch $@

# detailed route, the top's ECO in the router's session
# (flow/fpe_top/post_detail_route.tcl, flow/fpe_top/eco.tcl), fill
$(TOP_STAMPS)/route-$(TOP_ROUTE_HASH): | $(TOP_STAMPS)/grt-$(TOP_GRT_HASH)
	rm -f $(TOP_STAMPS)/route-* $(TOP_STAMPS)/swap-* $(TOP_STAMPS)/final-* $(TOP_RESULTS)/5_route_unswapped.odb
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	grep -q '^eco done' $(TOP_WORK)/logs/asap7/fpe_top/base/5_2_route.log
	touch $@

# slew, setup and the block-wide clock skew by threshold-voltage swaps on the
# routed database, with no wire changed (flow/scripts/swap_eco.tcl,
# flow/fpe_top/skew_swap.tcl); the route stage's database is
# kept as 5_route_unswapped.odb
$(TOP_STAMPS)/swap-$(TOP_SWAP_HASH): | $(TOP_STAMPS)/route-$(TOP_ROUTE_HASH)
	rm -f $(TOP_STAMPS)/swap-* $(TOP_STAMPS)/final-*
	[ -f $(TOP_RESULTS)/5_route_unswapped.odb ] || cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_unswapped.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/swap_eco.tcl RUN_LOG_NAME_STEM=5_4_swap \
	  SWAP_IN=5_route_unswapped.odb SWAP_OUT=5_route.odb
	grep -q '^swap: done' $(TOP_WORK)/logs/asap7/fpe_top/base/5_4_swap.log
	touch $@

$(TOP_STAMPS)/final-$(TOP_FINAL_HASH): | $(TOP_STAMPS)/swap-$(TOP_SWAP_HASH)
	rm -f $(TOP_STAMPS)/final-*
	$(TOP_ORFS) do-finish do-gds
	touch $@

# figures of the placed top
top-report: top-place
	TOP_ODB=$(TOP_RESULTS)/3_3_place_gp.odb TOP_SDC=$(CURDIR)/constraints/fpe_top.func.sdc \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fpe_top/report_place.tcl \
	  | tee $(TOP_REPORTS)/place_figures.txt

# constraints of the synthesized netlist, before any layout
top-early: top-synth
	signoff run signoff/fpe_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(TOP_EARLY)

# floorplan, keep-outs, pins, supplies and layers of the top
check-floorplan-top: top-floorplan
	TOP_ODB=$(TOP_RESULTS)/$(if $(wildcard $(TOP_STAMPS)/place-$(TOP_PLACE_HASH)),3_3_place_gp,2_floorplan).odb \
	  TOP_CONFIG=$(TOP_CONFIG) openroad -no_splash -exit -threads 4 tests/check_floorplan_top.tcl

clean-top:
	rm -rf $(TOP_WORK)

# every landing
# The partition's own checks run beside the top's views and synthesis.
ci:
	$(MAKE) -j2 ci-signoff port-place
	$(MAKE) -j4 check-floorplan port-early check-floorplan-top top-early four-state gate-mutants straddle-rate \
	  PORT_EARLY=build/ci/port-early TOP_EARLY=build/ci/top-early PORT_VIEW_STAGE=cts
	@echo "ci: 9 passed, 0 failed"

# the bench, its mutants and coverage (from the RTL freeze on), beside the partition's flow
.PHONY: ci-signoff
ci-signoff:
	signoff run signoff/fpe_top.toml --only lock,design,bench,mutants,coverage --out build/ci/bench

# layout picture of the placed top for the README
# The picture is generated: the DEF of the placed database drawn with cell
# outlines by flow/scripts/layout_picture.py.
PYTHON_EXE ?= python3
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
.PHONY: picture-top
picture-top: top-place
	echo 'read_db $(TOP_RESULTS)/3_3_place_gp.odb; write_def $(TOP_REPORTS)/3_3_place_gp.def' \
	  | openroad -no_splash -exit -threads 4
	$(PYTHON_EXE) flow/scripts/layout_picture.py $(TOP_REPORTS)/3_3_place_gp.def runs/fpe_top_placed.png \
	  $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(ASAP7_LEF)/fakeram7_256x256.lef $(ASAP7_LEF)/fakeram7_64x256.lef $(TOP_VIEWS)/fpe_port.lef

# layout pictures of both final levels for the README
.PHONY: picture-final
picture-final: port-final top-final
	echo 'read_db $(PORT_RESULTS)/6_final.odb; write_def $(PORT_REPORTS)/6_final_picture.def' \
	  | openroad -no_splash -exit -threads 4
	$(PYTHON_EXE) flow/scripts/layout_picture.py $(PORT_REPORTS)/6_final_picture.def runs/fpe_port_final.png \
	  $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
	echo 'read_db $(TOP_RESULTS)/6_final.odb; write_def $(TOP_REPORTS)/6_final_picture.def' \
	  | openroad -no_splash -exit -threads 4
	$(PYTHON_EXE) flow/scripts/layout_picture.py $(TOP_REPORTS)/6_final_picture.def runs/fpe_top_final.png \
	  $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(ASAP7_LEF)/fakeram7_256x256.lef $(ASAP7_LEF)/fakeram7_64x256.lef $(TOP_VIEWS)/fpe_port.lef
