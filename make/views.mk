# Worst slack at each port, and the hand-off views checked as the chip will use them

PORT_TABLE_SPEF_DIR ?= $(WORK)/eco_signoff/parasitics
PORT_TABLE_WORK     ?= $(WORK)/port_table
PORT_TABLE_DOC      ?= doc/port_slack_$(LEVEL).rst
PORT_TABLE_RUN      ?=
PORT_TABLE_THREADS  ?= 2

.PHONY: port-table port-table-run port-table-func-slow port-table-func-fast port-table-shift-slow port-table-shift-fast \
        port-table-nominal-slow port-table-nominal-fast views-check views-check-timing views-check-abstract

# One OpenROAD session for each mode and corner, with that corner's libraries
# and SPEF alone: with several corners loaded, fast figures take slow delays.
port-table-func-slow port-table-func-fast: table_mode = func
port-table-shift-slow port-table-shift-fast: table_mode = shift
port-table-func-slow port-table-shift-slow: table_corner = $(word 1,$(spef_$(LEVEL)))
port-table-func-slow port-table-shift-slow: table_check = max
port-table-func-slow port-table-shift-slow: table_libraries = SLOW_LIB_FILES
port-table-func-fast port-table-shift-fast: table_corner = $(word 2,$(spef_$(LEVEL)))
port-table-func-fast port-table-shift-fast: table_check = min
port-table-func-fast port-table-shift-fast: table_libraries = FAST_LIB_FILES

port-table-func-slow port-table-func-fast port-table-shift-slow port-table-shift-fast: check-level port-table-run
	mkdir -p $(PORT_TABLE_WORK)
	PORT_TABLE_MODE=$(table_mode) PORT_TABLE_CORNER=$(table_corner) PORT_TABLE_CHECK=$(table_check) \
	  PORT_TABLE_ODB=$(FINAL_ODB) PORT_TABLE_SDC=constraints/$(LEVEL).$(table_mode).sdc \
	  PORT_TABLE_SPEF=$(PORT_TABLE_SPEF_DIR)/$(table_corner).spef \
	  PORT_TABLE_LIBERTY="$(call flow_var,$(table_libraries))" \
	  PORT_TABLE_OUT=$(PORT_TABLE_WORK)/$(table_mode).$(table_corner).tsv \
	  $(OPENROAD) -exit -no_splash -threads $(PORT_TABLE_THREADS) scripts/port_table.tcl

# The same without derates, budgets counted from the clock pins, for the views
port-table-nominal-slow: table_corner = $(word 1,$(spef_$(LEVEL)))
port-table-nominal-slow: table_check = max
port-table-nominal-slow: table_libraries = SLOW_LIB_FILES
port-table-nominal-fast: table_corner = $(word 2,$(spef_$(LEVEL)))
port-table-nominal-fast: table_check = min
port-table-nominal-fast: table_libraries = FAST_LIB_FILES

port-table-nominal-slow port-table-nominal-fast: check-level
	mkdir -p $(PORT_TABLE_WORK)
	PORT_TABLE_NOMINAL=1 PORT_TABLE_MODE=func PORT_TABLE_CORNER=$(table_corner) PORT_TABLE_CHECK=$(table_check) \
	  PORT_TABLE_ODB=$(FINAL_ODB) PORT_TABLE_SDC=constraints/$(LEVEL).func.sdc \
	  PORT_TABLE_SPEF=$(PORT_TABLE_SPEF_DIR)/$(table_corner).spef \
	  PORT_TABLE_LIBERTY="$(call flow_var,$(table_libraries))" \
	  PORT_TABLE_OUT=$(PORT_TABLE_WORK)/nominal.func.$(table_corner).tsv \
	  $(OPENROAD) -exit -no_splash -threads $(PORT_TABLE_THREADS) scripts/port_table.tcl

port-table-run:
	@test -n "$(PORT_TABLE_RUN)" || { echo "PORT TABLE FAIL: name the run in PORT_TABLE_RUN, such as \"pass-3, commit aa2bd9b\""; exit 1; }

# Table of every port, from the four sessions, against sign-off's figures
unit_trig_asap7 := ps
unit_trig_ihp   := ns
PORT_TABLE_SIGNOFF ?= build/signoff/$(LEVEL)

port-table: port-table-func-slow port-table-func-fast port-table-shift-slow port-table-shift-fast
	$(PYTHON) scripts/port_table.py --level $(LEVEL) --work $(PORT_TABLE_WORK) --corners $(spef_$(LEVEL)) \
	  --unit $(unit_$(LEVEL)) --odb $(FINAL_ODB) --spef-dir $(PORT_TABLE_SPEF_DIR) --run "$(PORT_TABLE_RUN)" \
	  --signoff $(PORT_TABLE_SIGNOFF) --doc $(PORT_TABLE_DOC)

# Views: a wrapper timed on the Liberty models against the port table's flat
# figures, and the abstract against the pin plan, the layer limits and the die
STA              ?= sta
VIEWS_CHECK_DIR  ?= $(VIEWS)
VIEWS_CHECK_WORK ?= $(WORK)/views_check
VIEWS_CHECK_DEF  ?= $(WORK)/eco.def

views-check-timing: check-level port-table-nominal-slow port-table-nominal-fast
	mkdir -p $(VIEWS_CHECK_WORK)
	$(PYTHON) scripts/check_views.py wrapper --netlist $(VIEWS_CHECK_DIR)/$(LEVEL).v \
	  --out $(VIEWS_CHECK_WORK)/trig_wrapper.v
	VIEWS_CHECK_CHECK=max VIEWS_CHECK_LIBERTY="$(call flow_var,SLOW_LIB_FILES)" \
	  VIEWS_CHECK_MODEL=$(VIEWS_CHECK_DIR)/$(LEVEL).slow.lib VIEWS_CHECK_WRAPPER=$(VIEWS_CHECK_WORK)/trig_wrapper.v \
	  VIEWS_CHECK_SDC=$(VIEWS_CHECK_DIR)/$(LEVEL).func.sdc \
	  VIEWS_CHECK_FLAT=$(PORT_TABLE_WORK)/nominal.func.$(word 1,$(spef_$(LEVEL))).tsv \
	  VIEWS_CHECK_OUT=$(VIEWS_CHECK_WORK)/func.$(word 1,$(spef_$(LEVEL))).tsv \
	  $(STA) -no_splash -exit -threads 1 scripts/check_views.tcl
	VIEWS_CHECK_CHECK=min VIEWS_CHECK_LIBERTY="$(call flow_var,FAST_LIB_FILES)" \
	  VIEWS_CHECK_MODEL=$(VIEWS_CHECK_DIR)/$(LEVEL).fast.lib VIEWS_CHECK_WRAPPER=$(VIEWS_CHECK_WORK)/trig_wrapper.v \
	  VIEWS_CHECK_SDC=$(VIEWS_CHECK_DIR)/$(LEVEL).func.sdc \
	  VIEWS_CHECK_FLAT=$(PORT_TABLE_WORK)/nominal.func.$(word 2,$(spef_$(LEVEL))).tsv \
	  VIEWS_CHECK_OUT=$(VIEWS_CHECK_WORK)/func.$(word 2,$(spef_$(LEVEL))).tsv \
	  $(STA) -no_splash -exit -threads 1 scripts/check_views.tcl
	$(PYTHON) scripts/check_views.py timing --level $(LEVEL) --flat $(PORT_TABLE_WORK) --wrapper $(VIEWS_CHECK_WORK) \
	  --corners $(spef_$(LEVEL)) --models $(VIEWS_CHECK_DIR)/$(LEVEL).slow.lib $(VIEWS_CHECK_DIR)/$(LEVEL).fast.lib \
	  --unit $(unit_$(LEVEL))

views-check-abstract: check-level
	$(PYTHON) scripts/check_views.py abstract --level $(LEVEL) --lef $(VIEWS_CHECK_DIR)/$(LEVEL).lef \
	  --netlist $(VIEWS_CHECK_DIR)/$(LEVEL).v --pins flow/$(KIT)/$(LEVEL).pins --limits signoff/$(LEVEL).limits.toml \
	  --integration doc/integration.rst --tech-lef $(call flow_var,TECH_LEF) --def $(VIEWS_CHECK_DEF) \
	  --gds $(VIEWS_CHECK_DIR)/$(LEVEL).gds

# Both, each run even when the other fails
views-check: check-level
	@failed=""; \
	for target in views-check-abstract views-check-timing; do \
	  $(MAKE) --no-print-directory $$target LEVEL=$(LEVEL) || failed="$$failed $$target"; \
	done; \
	test -z "$$failed" || { echo "VIEWS CHECK FAIL:$$failed"; exit 1; }
