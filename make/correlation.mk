# Parasitic estimates against sign-off's extraction, on a routed database
#
# make rc-correlation LEVEL=... [CORR_ODB=...] [CORR_SPEF=...] [CORR_RC=FILE]
# times CORR_ODB (default: the flow's final database) in functional mode at the
# slow corner three times, with the flow's placement estimate, its global-route
# estimate and sign-off's extraction (the slow SPEF that the ECO read), and
# compares them endpoint by endpoint, net by net and along sign-off's worst
# paths (scripts/rc_correlation.py). The estimates use the kit's layer RC and
# then CORR_RC, where given: a level's LAYER_PARASITICS_FILE is judged so.

CORR_ODB    ?= $(WORK)/final.odb
CORR_SPEF   ?= $(WORK)/final_signoff/parasitics/$(word 1,$(spef_$(LEVEL))).spef
CORR_RC     ?=
CORR_WORK   ?= $(WORK)/correlation
CORR_PATHS  ?= 300
CORR_REPORT ?= $(CORR_WORK)/report.txt

CORR_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/rc_correlation.tcl \
  CORR_ODB=$(abspath $(CORR_ODB)) CORR_SDC=$(CURDIR)/constraints/$(LEVEL).func.sdc \
  CORR_OUT=$(abspath $(CORR_WORK)) CORR_PATHS=$(CORR_PATHS) CORR_RC=$(if $(CORR_RC),$(abspath $(CORR_RC)))

.PHONY: rc-correlation rc-correlation-spef rc-correlation-placement rc-correlation-grt
rc-correlation-spef: check-level
	test -f $(CORR_ODB) || { echo "$(CORR_ODB) is missing"; exit 1; }
	test -f $(CORR_SPEF) || { echo "$(CORR_SPEF) is missing"; exit 1; }
	rm -rf $(CORR_WORK)
	mkdir -p $(CORR_WORK) $(WORK)
	$(OPENROAD) -exit -no_splash -python scripts/wire_layers.py $(CORR_ODB) $(CORR_WORK)/spef.layers
	$(CORR_RUN) RUN_LOG_NAME_STEM=corr_spef CORR_MODE=spef CORR_SPEF=$(abspath $(CORR_SPEF))

rc-correlation-placement rc-correlation-grt: rc-correlation-%: rc-correlation-spef
	$(CORR_RUN) RUN_LOG_NAME_STEM=corr_$* CORR_MODE=$* CORR_PINS=$(abspath $(CORR_WORK))/spef.paths

# Endpoints count as critical within about a fifth of the period of sign-off
corr_critical_trig_asap7 := 150
corr_critical_trig_ihp   := 1.0

rc-correlation: rc-correlation-placement rc-correlation-grt
	$(PYTHON) scripts/rc_correlation.py $(CORR_WORK) --unit $(unit_$(LEVEL)) \
	  --critical $(corr_critical_$(LEVEL)) > $(CORR_REPORT)
	cat $(CORR_REPORT)

# The paths that the floorplan moves, with launch and capture clocks, read with
# sign-off's extraction (flow/common/path_reads.tcl)
READ_ODB  ?= $(WORK)/eco.odb
READ_SPEF ?= $(WORK)/eco_signoff/parasitics/$(word 1,$(spef_$(LEVEL))).spef
READ_OUT  ?= $(WORK)/path_reads.txt

.PHONY: path-reads
path-reads: check-level
	mkdir -p $(WORK)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/path_reads.tcl RUN_LOG_NAME_STEM=path_reads \
	  READ_ODB=$(abspath $(READ_ODB)) READ_SPEF=$(abspath $(READ_SPEF)) \
	  READ_SDC=$(CURDIR)/constraints/$(LEVEL).func.sdc > $(READ_OUT)
	grep '^PATH READ' $(READ_OUT)

# Each unit's cells against the plan's column, from a level's signed-off
# database (scripts/unit_placement.py); name the run in UNIT_PLACEMENT_RUN
UNIT_PLACEMENT_ODB ?= $(WORK)/eco.odb
UNIT_PLACEMENT_DOC ?= doc/unit_placement_$(LEVEL).rst
UNIT_PLACEMENT_RUN ?=

.PHONY: unit-placement
unit-placement: check-level
	@test -n "$(UNIT_PLACEMENT_RUN)" || { echo "name the run in UNIT_PLACEMENT_RUN, such as \"release-1.1, commit aa2bd9b\""; exit 1; }
	$(OPENROAD) -exit -no_splash -python scripts/unit_placement.py $(UNIT_PLACEMENT_ODB) $(UNIT_PLACEMENT_DOC) \
	  "$(LEVEL), run $(UNIT_PLACEMENT_RUN)"
