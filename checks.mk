# scan shift and four-state checks
CHECKS_WORK := $(CURDIR)/build/checks
CHECKS_PORT_RESULTS := $(CURDIR)/build/fpe_port/results/asap7/fpe_port/base
CHECKS_TOP_RESULTS := $(CURDIR)/build/fpe_top/results/asap7/fpe_top/base

# The newest database from scan stitching on is checked, so the run follows
# the flow as far as it has gone. A database can also be named directly.
newest_odb = $$(ls -t $(addprefix $(1)/,$(2)) 2>/dev/null | head -1)
CHECKS_STAGES := 3_3_place_gp.odb 3_place.odb 4_cts.odb 5_route.odb 6_final.odb
PORT_SCAN_ODB ?= $(call newest_odb,$(CHECKS_PORT_RESULTS),$(CHECKS_STAGES))
TOP_SCAN_ODB ?= $(call newest_odb,$(CHECKS_TOP_RESULTS),$(CHECKS_STAGES))

.PHONY: scan-shift-port scan-shift-top four-state gate-mutants straddle-rate
scan-shift-port: port-place
	odb=$(PORT_SCAN_ODB); \
	python3 tests/scan_shift/scan_shift.py --odb "$${odb:-$(CHECKS_PORT_RESULTS)/3_place.odb}" \
	  --design designs/fpe_port.json --chains 0-4 --not-scanned 'DFFASRHQN*' \
	  --work $(CHECKS_WORK)/scan_shift/fpe_port

# Partition chains are checked at the top only as wiring to the top's ports,
# because the partitions are hard macros there.
scan-shift-top: top-place
	odb=$(TOP_SCAN_ODB); \
	python3 tests/scan_shift/scan_shift.py --odb "$${odb:-$(CHECKS_TOP_RESULTS)/3_3_place_gp.odb}" \
	  --design design.json --chains 20-24 --not-scanned 'DFFASRHQN*' \
	  --partition u_port0:0 --partition u_port1:5 --partition u_port2:10 --partition u_port3:15 \
	  --work $(CHECKS_WORK)/scan_shift/fpe_top

four-state:
	tests/four_state/run.sh --work $(CHECKS_WORK)/four_state

# The mutant check's proof that a held-open clock gate changes no output is
# cut short at the top's size, so the bench runs here on the RTL and those
# mutants side by side, every output compared (tests/gate_mutants).
gate-mutants:
	python3 tests/gate_mutants/gate_mutants.py --work $(CHECKS_WORK)/gate_mutants --jobs 4

# short frames across a data unit boundary against the offered load
straddle-rate:
	python3 tests/straddle_rate/straddle_rate.py --work $(CHECKS_WORK)/straddle_rate --jobs 4
