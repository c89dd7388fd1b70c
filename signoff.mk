# sign-off of both levels, and the project's own checks beside it
# 'make signoff' builds both levels to GDS (each stage only where its
# inputs changed) and then runs every check below, carrying on past a
# failure so that all of them report; it fails if any of them fails, or if
# a level's verdict is other than SIGNOFF PASS: the signoff command ends
# with status 0 on SIGNOFF OPEN (items open under pending rows), which is
# not signed off.
# The signoff command is the machine's; the other checks are tests/.
SIGNOFF_WORK := $(CURDIR)/build/signoff
SIGNOFF_LOGS := $(SIGNOFF_WORK)/logs
SRAM_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_LIBS := $(SRAM_LIB_DIR)/fakeram7_256x256.lib $(SRAM_LIB_DIR)/fakeram7_64x256.lib

SIGNOFF_CHECKS := signoff-port signoff-top trunk-report flat-timing targets-port targets-top \
  scan-shift-port-final scan-shift-top-final gate-mutants straddle-rate
.PHONY: signoff $(SIGNOFF_CHECKS)
signoff:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory port-final top-final || exit 1; \
	$(MAKE) -k --no-print-directory $(SIGNOFF_CHECKS); status=$$?; \
	for level in fpe_port fpe_top; do \
	  verdict=$$(grep -h '^SIGNOFF ' $(SIGNOFF_LOGS)/$$level.log | tail -1); \
	  echo "make signoff: $$level: $${verdict:-no verdict}"; \
	  case "$$verdict" in "SIGNOFF PASS "*) ;; *) status=1 ;; esac; \
	done; \
	echo "make signoff: $$(( $$(date +%s) - start )) s, $$( [ $$status -eq 0 ] && echo 'every check passed' || echo 'a check failed or a level is not signed off')"; \
	exit $$status

# the machine's sign-off, one folder a level
# SIGNOFF_PORT_ARGS and SIGNOFF_TOP_ARGS pass options such as --record to a
# level's run.
SIGNOFF_PORT_ARGS ?=
SIGNOFF_TOP_ARGS ?=
signoff-port: port-final
	mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/fpe_port.toml --out $(SIGNOFF_WORK)/fpe_port $(SIGNOFF_PORT_ARGS) 2>&1 | tee $(SIGNOFF_LOGS)/fpe_port.log

signoff-top: top-final
	mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/fpe_top.toml --out $(SIGNOFF_WORK)/fpe_top $(SIGNOFF_TOP_ARGS) 2>&1 | tee $(SIGNOFF_LOGS)/fpe_top.log

# clock trunk: insertion, skew, gating share and gate enables, slow and fast
trunk-report: port-final top-final
	mkdir -p $(SIGNOFF_WORK)/trunk
	for corner in slow fast; do \
	  $(PORT_ORFS) run RUN_SCRIPT=$(CURDIR)/tests/trunk_report.tcl TRUNK_LEVEL=port CORNERS=$$corner \
	    > $(SIGNOFF_WORK)/trunk/port_$$corner.txt 2>&1 || exit 2; \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/tests/trunk_report.tcl TRUNK_LEVEL=top CORNERS=$$corner \
	    > $(SIGNOFF_WORK)/trunk/top_$$corner.txt 2>&1 || exit 2; \
	done
	python3 tests/trunk_report.py $(addprefix $(SIGNOFF_WORK)/trunk/,port_slow.txt port_fast.txt top_slow.txt top_fast.txt) \
	  | tee $(SIGNOFF_WORK)/trunk/report.txt

# flat timing across the hierarchy, every mode and corner
flat-timing: port-final top-final
	mkdir -p $(SIGNOFF_WORK)/flat
	status=0; \
	for corner in slow fast; do \
	  variable=$$( [ $$corner = slow ] && echo WC_NLDM_LIB_FILES || echo BC_NLDM_LIB_FILES ); \
	  libs="$$($(PORT_ORFS) print-$$variable | sed -n "s/^$$variable: //p") $(SRAM_LIBS)"; \
	  [ -n "$${libs// /}" ] || { echo "flat timing: no Liberty list for $$corner"; exit 2; }; \
	  for mode in func shift; do \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" \
	    FLAT_TOP_V=$(TOP_RESULTS)/6_final.v FLAT_TOP_SPEF=$(TOP_RESULTS)/6_final.spef \
	    FLAT_PORT_V=$(PORT_RESULTS)/6_final.v FLAT_PORT_SPEF=$(PORT_RESULTS)/6_final.spef \
	    FLAT_SDC=$(CURDIR)/constraints/fpe_top.$$mode.sdc \
	      sta -no_splash -exit tests/flat_timing.tcl > $(SIGNOFF_WORK)/flat/$${mode}_$$corner.log 2>&1; \
	    code=$$?; grep -h '^FLAT' $(SIGNOFF_WORK)/flat/$${mode}_$$corner.log; \
	    [ $$code -eq 0 ] || status=1; \
	  done; \
	done; exit $$status

# targets that sign-off does not measure
targets-port: port-final
	mkdir -p $(SIGNOFF_WORK)/targets
	TARGET_ODB=$(PORT_RESULTS)/6_final.odb TARGET_LEVEL=port \
	  openroad -no_splash -exit -threads 4 tests/targets.tcl 2>&1 | tee $(SIGNOFF_WORK)/targets/port.txt

targets-top: top-final
	mkdir -p $(SIGNOFF_WORK)/targets
	TARGET_ODB=$(TOP_RESULTS)/6_final.odb TARGET_LEVEL=top \
	  openroad -no_splash -exit -threads 4 tests/targets.tcl 2>&1 | tee $(SIGNOFF_WORK)/targets/top.txt

# every chain shifts on the final databases
scan-shift-port-final: port-final
	$(MAKE) --no-print-directory scan-shift-port PORT_SCAN_ODB=$(PORT_RESULTS)/6_final.odb

scan-shift-top-final: top-final
	$(MAKE) --no-print-directory scan-shift-top TOP_SCAN_ODB=$(TOP_RESULTS)/6_final.odb
