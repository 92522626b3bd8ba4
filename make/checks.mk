# The project's own checks of what sign-off does not measure

OWN_CORES ?= 3
OWN_WORK   = build/own_checks/$(LEVEL)
FINAL_ODB ?= $(WORK)/eco.odb
IR_DIR    ?= build/signoff/$(LEVEL)/ir

flow_var = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')

.PHONY: scan-shift port-timing layout-check current-density current-density-level own-checks

# Scan shift through every chain of the signed-off netlist. The flow's chain
# list belongs to the final database and to its ECO, which moves no flop.
scan_list = $(if $(filter $(WORK)/final.odb $(WORK)/eco.odb,$(abspath $(FINAL_ODB))),$(wildcard $(WORK)/scan_chains.txt))

scan-shift: check-level
	SCAN_SHIFT_WORK=$(OWN_WORK)/scan_shift SCAN_CHAIN_LIST=$(scan_list) \
	  bash scripts/scan_shift.sh $(LEVEL) $(FINAL_ODB) \
	  $(call flow_var,SLOW_LIB_FILES)

# Setup slack at each port, and clock arrival at the port registers
port-timing: check-level
	mkdir -p $(OWN_WORK)
	PORT_LEVEL=$(LEVEL) PORT_ODB=$(FINAL_ODB) PORT_SDC=constraints/$(LEVEL).func.sdc \
	  PORT_LIBERTY="$(call flow_var,SLOW_LIB_FILES)" PORT_RCX=$(call flow_var,RCX_RULES) \
	  PORT_SPEF=$(OWN_WORK)/port_timing.spef PORT_REPORT=$(WORK)/port_slack.txt \
	  $(OPENROAD) -exit -no_splash -threads $(OWN_CORES) scripts/port_timing.tcl

# Layers, supply pins and Vt mix of the final database
layout-check: check-level
	$(OPENROAD) -exit -no_splash -threads 1 -python scripts/check_layout.py --kit $(KIT) $(FINAL_ODB)

# Grid current density, from the currents of the sign-off run's drop analysis
# on the database that its configuration names. Only IHP has limits.
signoff_odb = $(shell $(PYTHON) -c 'import sys, tomllib; config = tomllib.load(open(sys.argv[1], "rb")); \
                print(config["files"]["odb"].replace("$$stage", config["vars"]["stage"]))' signoff/$(LEVEL).toml)

current-density:
	$(MAKE) --no-print-directory current-density-level LEVEL=trig_ihp

current-density-level: check-level
	$(OPENROAD) -exit -no_splash -threads 1 -python scripts/current_density.py --kit $(KIT) \
	  --lef $(call flow_var,TECH_LEF) $(signoff_odb) $(wildcard $(IR_DIR)/*.current.csv)

# All of them, each run even when one before it fails
own-checks: check-level
	@failed=""; \
	for target in scan-shift port-timing layout-check current-density-level; do \
	  $(MAKE) --no-print-directory $$target LEVEL=$(LEVEL) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS: $(LEVEL)"
