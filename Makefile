FLOW_HOME ?= /opt/orfs/flow
SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
export TMPDIR := /tmp

.PHONY: all
all: port-place

# partition fpe_port
PORT_CONFIG := $(CURDIR)/flow/fpe_port/config.mk
PORT_WORK := $(CURDIR)/build/fpe_port
PORT_RESULTS := $(PORT_WORK)/results/asap7/fpe_port/base
PORT_REPORTS := $(PORT_WORK)/reports/asap7/fpe_port/base
PORT_STAMPS := $(PORT_WORK)/stamps
PORT_EARLY ?= $(PORT_WORK)/early

# The platform overwrites DONT_USE_CELLS, so the list goes on the command
# line. DFFHQx4 has no scan twin.
PORT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
# SKIP_ANTENNA_REPAIR_POST_DRT changes run time only: ASAP7 has no antenna
# rules, and the repair after detailed route found nothing to mend but
# spent over 20 minutes on the partition (run R1). Detailed route gives the
# same result only at the same thread count, so the default is the count of
# the partition's run of record (R6), and each run record names its count.
PORT_THREADS ?= 12
PORT_ORFS := $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PORT_CONFIG) WORK_HOME=$(PORT_WORK) NUM_CORES=$(PORT_THREADS) \
  'DONT_USE_CELLS=$(PORT_DONT_USE)' SKIP_ANTENNA_REPAIR_POST_DRT=1

# stage inputs by content
# Each stamp is named after the hash of its stage's inputs and of the stage
# before, so a stage runs again exactly when what it reads has changed.
# Synthesis reads the settings above the floorplan section of config.mk.
PORT_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/fpe_port.json'))['files']))")
PORT_SYNTH_INPUTS := $(PORT_RTL) constraints/fpe_port.func.sdc flow/scripts/synth.tcl
PORT_SYNTH_SETTINGS := $(shell sed -n '1,/^\# floorplan/p' flow/fpe_port/config.mk | sha256sum)
PORT_FLOORPLAN_INPUTS := flow/scripts/scan_swap.tcl flow/scripts/floorplan.tcl \
  flow/scripts/port_pins.tcl flow/scripts/port_pdn.tcl
PORT_PLACE_INPUTS := flow/scripts/scan_stitch.tcl
content_hash = $(firstword $(shell (echo '$(1)'; cat $(2)) | sha256sum))
# The design file's bench entries do not reach synthesis, so only its list
# of sources, in order, counts.
PORT_SYNTH_HASH := $(call content_hash,$(FLOW_HOME) $(PORT_DONT_USE) $(PORT_SYNTH_SETTINGS) $(PORT_RTL),$(PORT_SYNTH_INPUTS))
# The floorplan, placement and routing settings reach the floorplan and the
# placer; the clock tree settings reach only the later stages.
PORT_FLOORPLAN_SETTINGS := $(shell sed -n '/^\# floorplan/,/^\# clock tree/p' flow/fpe_port/config.mk | sha256sum)
# The ECO's settings close the file and reach only the ECO.
PORT_CTS_SETTINGS := $(shell awk '/^\# clock tree/{p=1} /^\# eco/{exit} p' flow/fpe_port/config.mk \
  | sed -e :a -e '/^\n*$$/{$$d;N;ba' -e '}' | sha256sum)
PORT_ECO_SETTINGS := $(shell sed -n '/^\# eco/,$$p' flow/fpe_port/config.mk | sha256sum)
PORT_FLOORPLAN_HASH := $(call content_hash,$(PORT_SYNTH_HASH) $(PORT_FLOORPLAN_SETTINGS),$(PORT_FLOORPLAN_INPUTS))
PORT_PLACE_HASH := $(call content_hash,$(PORT_FLOORPLAN_HASH),$(PORT_PLACE_INPUTS))

.PHONY: port-synth port-floorplan port-place port-report port-early check-floorplan clean-port
port-synth: $(PORT_STAMPS)/synth-$(PORT_SYNTH_HASH)
port-floorplan: $(PORT_STAMPS)/floorplan-$(PORT_FLOORPLAN_HASH)
port-place: $(PORT_STAMPS)/place-$(PORT_PLACE_HASH)

$(PORT_STAMPS)/synth-$(PORT_SYNTH_HASH):
	rm -f $(PORT_STAMPS)/*
	$(PORT_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	mkdir -p $(PORT_STAMPS)
	touch $@

$(PORT_STAMPS)/floorplan-$(PORT_FLOORPLAN_HASH): | $(PORT_STAMPS)/synth-$(PORT_SYNTH_HASH)
	rm -f $(PORT_STAMPS)/floorplan-* $(PORT_STAMPS)/place-*
	$(PORT_ORFS) do-floorplan
	touch $@

$(PORT_STAMPS)/place-$(PORT_PLACE_HASH): | $(PORT_STAMPS)/floorplan-$(PORT_FLOORPLAN_HASH)
	rm -f $(PORT_STAMPS)/place-*
	$(PORT_ORFS) do-place
	touch $@

# clock tree, repair and routing
# The route stage reads config.mk, which the floorplan and tree stamps
# already cover, and the hook after detailed route with its timing ECO.
PORT_CTS_INPUTS := flow/scripts/cts_prepare.tcl flow/scripts/post_cts.tcl flow/scripts/test_trees.tcl
PORT_CTS_HASH := $(call content_hash,$(PORT_PLACE_HASH) $(PORT_CTS_SETTINGS),$(PORT_CTS_INPUTS))
PORT_ROUTE_HASH := $(call content_hash,$(PORT_CTS_HASH) $(PORT_ECO_SETTINGS),flow/scripts/post_detail_route.tcl flow/scripts/eco.tcl flow/scripts/hold_fix.tcl \
  flow/scripts/data_path.tcl)

.PHONY: port-cts port-route
port-cts: $(PORT_STAMPS)/cts-$(PORT_CTS_HASH)
port-route: $(PORT_STAMPS)/route-$(PORT_ROUTE_HASH)

$(PORT_STAMPS)/cts-$(PORT_CTS_HASH): | $(PORT_STAMPS)/place-$(PORT_PLACE_HASH)
	rm -f $(PORT_STAMPS)/cts-* $(PORT_STAMPS)/route-* $(PORT_STAMPS)/final-*
	$(PORT_ORFS) do-cts
	touch $@

$(PORT_STAMPS)/route-$(PORT_ROUTE_HASH): | $(PORT_STAMPS)/cts-$(PORT_CTS_HASH)
	rm -f $(PORT_STAMPS)/route-* $(PORT_STAMPS)/swap-* $(PORT_STAMPS)/final-* $(PORT_RESULTS)/5_route_unswapped.odb
	$(PORT_ORFS) do-route
	touch $@

# setup ECO by threshold voltage on the routed database
# The step reads the route stage's database, kept aside at its first run,
# and writes 5_route.odb, so it gives the same result when it runs again.
PORT_SWAP_HASH := $(call content_hash,$(PORT_ROUTE_HASH),flow/scripts/vt_swap.tcl flow/scripts/data_path.tcl)
.PHONY: port-swap
port-swap: $(PORT_STAMPS)/swap-$(PORT_SWAP_HASH)
$(PORT_STAMPS)/swap-$(PORT_SWAP_HASH): | $(PORT_STAMPS)/route-$(PORT_ROUTE_HASH)
	rm -f $(PORT_STAMPS)/swap-* $(PORT_STAMPS)/final-*
	[ -f $(PORT_RESULTS)/5_route_unswapped.odb ] || cp $(PORT_RESULTS)/5_route.odb $(PORT_RESULTS)/5_route_unswapped.odb
	$(PORT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/vt_swap.tcl RUN_LOG_NAME_STEM=5_4_swap \
	  SWAP_IN=5_route_unswapped.odb SWAP_OUT=5_route.odb
	grep -q '^swap: done' $(PORT_WORK)/logs/asap7/fpe_port/base/5_4_swap.log
	touch $@

# fill, final report and GDS
# The stages after routing read no file of their own beyond config.mk.
PORT_FINAL_HASH := $(call content_hash,$(PORT_SWAP_HASH),/dev/null)
.PHONY: port-final
port-final: $(PORT_STAMPS)/final-$(PORT_FINAL_HASH)
$(PORT_STAMPS)/final-$(PORT_FINAL_HASH): | $(PORT_STAMPS)/swap-$(PORT_SWAP_HASH)
	rm -f $(PORT_STAMPS)/final-*
	$(PORT_ORFS) do-finish do-gds
	touch $@

# figures of the placed partition
port-report: port-place
	$(PORT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl \
	  | tee $(PORT_REPORTS)/place_figures.txt

# constraints and taps before routing
port-early: port-place
	signoff run signoff/fpe_port.toml --early $(PORT_RESULTS)/3_place.odb --out $(PORT_EARLY)

check-floorplan: port-place
	PORT_RESULTS=$(PORT_RESULTS) PORT_CONFIG=$(PORT_CONFIG) \
	  openroad -no_splash -exit -threads 4 tests/check_floorplan.tcl

clean-port:
	rm -rf $(PORT_WORK)

-include flow/fpe_top/top.mk
-include model.mk
-include checks.mk
-include signoff.mk
