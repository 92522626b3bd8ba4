# Ongole-TRIG physical flow on OpenROAD-flow-scripts

LEVEL     ?= trig_asap7
LEVELS    := trig_asap7 trig_ihp
STAGES    := synth floorplan place cts route final
NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3
OPENROAD  ?= openroad

kit_trig_asap7 := asap7
kit_trig_ihp   := ihp
KIT := $(kit_$(LEVEL))

DESIGN_JSON ?= designs/$(LEVEL).json
BUILD_DIR   ?= build/$(LEVEL)

WORK       := $(abspath $(BUILD_DIR))
ORFS_WORK  := $(WORK)/orfs
PLATFORM_asap7 := asap7
PLATFORM_ihp   := ihp-sg13g2
RESULTS    := $(ORFS_WORK)/results/$(PLATFORM_$(KIT))/$(LEVEL)/base
CONFIG     := flow/$(KIT)/config.mk
STAMPS     := $(WORK)/stamps

.PHONY: help check-level synth floorplan place cts route final eco clean-flow check-floorplan image timing views $(foreach stage,$(STAGES),$(stage)-all $(stage)-trig_asap7 $(stage)-trig_ihp)
help:
	@echo "make synth|floorplan|place|cts|route|final LEVEL=trig_asap7|trig_ihp"
	@echo "                                                       one stage of one level, with those before it"
	@echo "make eco LEVEL=...                                     timing ECO on the final database, build/LEVEL/eco.odb and eco.gds"
	@echo "make place-all                                         both levels, side by side with -j2"
	@echo "make timing LEVEL=...                                  placed setup timing, func mode, slow corner"
	@echo "make image LEVEL=... [IMAGE_OF=final]                  picture of the cells, build/LEVEL/placed.png"
	@echo "make views LEVEL=...                                   hand-off views of eco.odb and eco.gds, build/LEVEL/views"
	@echo "make check-floorplan LEVEL=...                         floorplan and scan check of build/LEVEL/placed.odb"
	@echo "make clean-flow LEVEL=...                              drop a level's flow results"

# Inputs by stage
# A stage runs again when the content of its inputs changes, not their dates:
# its stamp is named after a hash of them and of the stage before it, and each
# stage reads its own section of the kit's config.mk.
rtl_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
config_section = sed -n '/^\#\# $(1)$$/,/^\#\# /p' $(CONFIG)

SYNTH_INPUTS     = $(rtl_files) constraints/$(LEVEL).flow.sdc flow/common/synth_canonicalize.tcl
FLOORPLAN_INPUTS = $(addprefix flow/common/,size_core.tcl scan_twins.tcl scan_flops.tcl pins.tcl post_floorplan.tcl) \
                   $(filter-out $(ROUTE_INPUTS),$(wildcard flow/$(KIT)/*.tcl flow/$(KIT)/*.pins))
PLACE_INPUTS     = flow/common/regions.tcl flow/common/scan_twins.tcl flow/common/scan_chains.tcl
CTS_INPUTS       = flow/common/pre_cts.tcl flow/common/post_cts.tcl
ROUTE_INPUTS     = $(wildcard flow/$(KIT)/route_*.tcl)
FINAL_INPUTS     = flow/common/scan_report.py
ECO_INPUTS       = flow/common/eco.tcl flow/common/port_balance.tcl

ifneq ($(KIT),)
ifneq ($(wildcard $(DESIGN_JSON)),)
SYNTH_HASH := $(shell { $(call config_section,Design); $(call config_section,Synthesis); \
                cat $(SYNTH_INPUTS); } | sha256sum | cut -c1-16)
FLOORPLAN_HASH := $(shell { echo $(SYNTH_HASH); $(call config_section,Floorplan); \
                cat $(FLOORPLAN_INPUTS); } | sha256sum | cut -c1-16)
PLACE_HASH := $(shell { echo $(FLOORPLAN_HASH); $(call config_section,Placement); \
                cat $(PLACE_INPUTS); } | sha256sum | cut -c1-16)
CTS_HASH := $(shell { echo $(PLACE_HASH); $(call config_section,Clock tree); \
                cat $(CTS_INPUTS); } | sha256sum | cut -c1-16)
ROUTE_HASH := $(shell { echo $(CTS_HASH); $(call config_section,Routing); \
                cat $(ROUTE_INPUTS) /dev/null; } | sha256sum | cut -c1-16)
FINAL_HASH := $(shell { echo $(ROUTE_HASH); $(call config_section,Finishing); \
                cat $(FINAL_INPUTS); } | sha256sum | cut -c1-16)
ECO_HASH := $(shell { echo $(FINAL_HASH); $(call config_section,ECO); \
                cat $(ECO_INPUTS); } | sha256sum | cut -c1-16)
endif
endif

# The flow's own makefile runs one step at a time: under a parallel make its
# grouped outputs (2_1_floorplan.odb and .sdc) race and it stops.
ORFS = $(MAKE) -j1 --no-print-directory -C $(WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(CONFIG)) WORK_HOME=$(ORFS_WORK) FLOW_ROOT=$(CURDIR) \
  RTL_FILES="$(abspath $(rtl_files))" NUM_CORES=$(NUM_CORES)

check-level:
	@test -n "$(KIT)" || { echo "LEVEL must be one of: $(LEVELS)"; exit 1; }
	@test -f $(DESIGN_JSON) || { echo "$(DESIGN_JSON) is missing"; exit 1; }
	@test -n "$(strip $(rtl_files))" || { echo "$(DESIGN_JSON) lists no RTL files"; exit 1; }

# Synthesis
synth: check-level $(STAMPS)/synth.$(SYNTH_HASH)
$(STAMPS)/synth.$(SYNTH_HASH):
	mkdir -p $(STAMPS)
	rm -f $(STAMPS)/*
	$(ORFS) clean_synth clean_floorplan clean_place clean_cts clean_route clean_finish
	$(ORFS) synth
	cp $(RESULTS)/1_2_yosys.v $(WORK)/synth.v
	touch $@

# Floorplan: the core is sized from the synthesized netlist first
floorplan: check-level $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
$(STAMPS)/floorplan.$(FLOORPLAN_HASH): | $(STAMPS)/synth.$(SYNTH_HASH)
	rm -f $(STAMPS)/floorplan.* $(STAMPS)/place.* $(STAMPS)/cts.* $(STAMPS)/route.* $(STAMPS)/final.*
	$(ORFS) clean_floorplan clean_place clean_cts clean_route clean_finish
	rm -f $(ORFS_WORK)/core_area.mk
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/size_core.tcl RUN_LOG_NAME_STEM=2_0_size_core \
	  CORE_AREA_FILE=$(ORFS_WORK)/core_area.mk
	$(ORFS) floorplan
	cp $(RESULTS)/2_floorplan.odb $(WORK)/floorplan.odb
	touch $@

# Placement, judged by the floorplan check
place: check-level $(STAMPS)/place.$(PLACE_HASH)
$(STAMPS)/place.$(PLACE_HASH): | $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
	rm -f $(STAMPS)/place.* $(STAMPS)/cts.* $(STAMPS)/route.* $(STAMPS)/final.*
	$(ORFS) clean_place clean_cts clean_route clean_finish
	$(ORFS) place
	cp $(RESULTS)/3_3_place_gp.odb $(WORK)/global_placed.odb
	cp $(RESULTS)/3_place.odb $(WORK)/placed.odb
	$(MAKE) --no-print-directory check-floorplan LEVEL=$(LEVEL) BUILD_DIR=$(BUILD_DIR)
	touch $@

# Clock trees, with timing repaired against them
cts: check-level $(STAMPS)/cts.$(CTS_HASH)
$(STAMPS)/cts.$(CTS_HASH): | $(STAMPS)/place.$(PLACE_HASH)
	rm -f $(STAMPS)/cts.* $(STAMPS)/route.* $(STAMPS)/final.*
	$(ORFS) clean_cts clean_route clean_finish
	$(ORFS) cts
	cp $(RESULTS)/4_cts.odb $(WORK)/cts.odb
	touch $@

# Global and detailed routing, antenna repair and fill cells
route: check-level $(STAMPS)/route.$(ROUTE_HASH)
$(STAMPS)/route.$(ROUTE_HASH): | $(STAMPS)/cts.$(CTS_HASH)
	rm -f $(STAMPS)/route.* $(STAMPS)/final.*
	$(ORFS) clean_route clean_finish
	$(ORFS) route
	cp $(RESULTS)/5_route.odb $(WORK)/routed.odb
	touch $@

# Final database and GDS, with the scan chain list and a picture
final: check-level $(STAMPS)/final.$(FINAL_HASH)
$(STAMPS)/final.$(FINAL_HASH): | $(STAMPS)/route.$(ROUTE_HASH)
	rm -f $(STAMPS)/final.*
	$(ORFS) clean_finish
	$(ORFS) finish
	cp $(RESULTS)/6_final.odb $(WORK)/final.odb
	cp $(RESULTS)/6_final.gds $(WORK)/final.gds
	$(OPENROAD) -exit -no_splash -python flow/common/scan_report.py --kit $(KIT) \
	  $(WORK)/final.odb $(WORK)/scan_chains.txt
	$(MAKE) --no-print-directory image LEVEL=$(LEVEL) BUILD_DIR=$(BUILD_DIR) IMAGE_OF=final
	touch $@

# Timing ECO on the final database
# The ECO reads sign-off's own extraction of final.odb, one SPEF a corner, from
# a run of the parasitics check alone.
ECO_SPEF_DIR  := $(WORK)/final_signoff/parasitics
spef_trig_asap7 := SS FF
spef_trig_ihp   := slow_1p08V_125C fast_1p32V_m40C
ECO_RESULTS   := $(ORFS_WORK)/results/$(PLATFORM_$(KIT))/$(LEVEL)/eco
eco: check-level $(STAMPS)/eco.$(ECO_HASH)
$(STAMPS)/eco.$(ECO_HASH): | $(STAMPS)/final.$(FINAL_HASH)
	rm -f $(STAMPS)/eco.*
	$(SIGNOFF) run signoff/$(LEVEL).toml -D stage=final --only parasitics -j $(NUM_CORES) \
	  --out $(WORK)/final_signoff
	$(ORFS) clean_finish FLOW_VARIANT=eco
	$(ORFS) run FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_ODB=$(WORK)/final.odb \
	  ECO_SPEF_SLOW=$(ECO_SPEF_DIR)/$(word 1,$(spef_$(LEVEL))).spef \
	  ECO_SPEF_FAST=$(ECO_SPEF_DIR)/$(word 2,$(spef_$(LEVEL))).spef
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) do-6_report do-gds FLOW_VARIANT=eco
	cp $(ECO_RESULTS)/6_final.odb $(WORK)/eco.odb
	cp $(ECO_RESULTS)/6_final.gds $(WORK)/eco.gds
	$(MAKE) --no-print-directory image LEVEL=$(LEVEL) BUILD_DIR=$(BUILD_DIR) IMAGE_OF=eco
	touch $@

# Setup timing of the placed level, functional mode at the slow corner
timing: check-level
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing \
	  TIMING_ODB=$(WORK)/placed.odb TIMING_SDC=$(CURDIR)/constraints/$(LEVEL).func.sdc | tee $(WORK)/placed_timing.txt

# Picture of the placed level, or of another saved stage
IMAGE_OF ?= placed
image: check-level
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/layout_image.tcl RUN_LOG_NAME_STEM=layout_image \
	  IMAGE_ODB=$(WORK)/$(IMAGE_OF).odb IMAGE_PNG=$(WORK)/$(IMAGE_OF).png

# Hand-off views of the signed-off level
# Each Liberty model is written in an OpenROAD session of its own corner, because
# with both corners loaded the fast model would take the slow clock-to-output. The
# models are written without the SDC's driving cells and loads: write_timing_model
# would count a driver into every arc from the clock port, and the port load into
# output tables that the chip indexes with its own load. The drivers' slews at the
# pins are measured in a session of their own and kept.
VIEWS_SPEF_DIR := $(WORK)/eco_signoff/parasitics
VIEWS          := $(WORK)/views
VIEWS_FILES    := $(addprefix $(LEVEL),.gds .lef .slow.lib .fast.lib .v .pg.v .slow.spef .fast.spef \
                    .func.sdc .shift.sdc .pins)
views: check-level
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	$(SIGNOFF) run signoff/$(LEVEL).toml --only parasitics -j $(NUM_CORES) --out $(WORK)/eco_signoff
	cp $(WORK)/eco.gds $(VIEWS)/$(LEVEL).gds
	cp $(VIEWS_SPEF_DIR)/$(word 1,$(spef_$(LEVEL))).spef $(VIEWS)/$(LEVEL).slow.spef
	cp $(VIEWS_SPEF_DIR)/$(word 2,$(spef_$(LEVEL))).spef $(VIEWS)/$(LEVEL).fast.spef
	cp constraints/$(LEVEL).func.sdc constraints/$(LEVEL).shift.sdc flow/$(KIT)/$(LEVEL).pins $(VIEWS)
	grep -v -e '^[[:space:]]*set_driving_cell' -e '^[[:space:]]*set_load' constraints/$(LEVEL).func.sdc \
	  > $(WORK)/views_model.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views \
	  VIEWS_ODB=$(WORK)/eco.odb VIEWS_LEF=$(VIEWS)/$(LEVEL).lef \
	  VIEWS_NETLIST=$(VIEWS)/$(LEVEL).v VIEWS_PG_NETLIST=$(VIEWS)/$(LEVEL).pg.v
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/views_slews.tcl RUN_LOG_NAME_STEM=views_slews_slow CORNERS=slow \
	  VIEWS_ODB=$(WORK)/eco.odb VIEWS_FULL_SDC=$(CURDIR)/constraints/$(LEVEL).func.sdc \
	  VIEWS_SPEF=$(VIEWS)/$(LEVEL).slow.spef VIEWS_SLEWS=$(WORK)/views_slews.slow.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/views_timing.tcl RUN_LOG_NAME_STEM=views_slow CORNERS=slow \
	  VIEWS_ODB=$(WORK)/eco.odb VIEWS_SDC=$(WORK)/views_model.sdc VIEWS_SLEWS=$(WORK)/views_slews.slow.tcl \
	  VIEWS_SPEF=$(VIEWS)/$(LEVEL).slow.spef VIEWS_LIB=$(VIEWS)/$(LEVEL).slow.lib
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/views_slews.tcl RUN_LOG_NAME_STEM=views_slews_fast CORNERS=fast \
	  VIEWS_ODB=$(WORK)/eco.odb VIEWS_FULL_SDC=$(CURDIR)/constraints/$(LEVEL).func.sdc \
	  VIEWS_SPEF=$(VIEWS)/$(LEVEL).fast.spef VIEWS_SLEWS=$(WORK)/views_slews.fast.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/views_timing.tcl RUN_LOG_NAME_STEM=views_fast CORNERS=fast \
	  VIEWS_ODB=$(WORK)/eco.odb VIEWS_SDC=$(WORK)/views_model.sdc VIEWS_SLEWS=$(WORK)/views_slews.fast.tcl \
	  VIEWS_SPEF=$(VIEWS)/$(LEVEL).fast.spef VIEWS_LIB=$(VIEWS)/$(LEVEL).fast.lib
	@for file in $(VIEWS_FILES); do \
	  test -s $(VIEWS)/$$file || { echo "$(VIEWS)/$$file is missing or empty"; exit 1; }; \
	done

check-floorplan: check-level
	$(OPENROAD) -exit -no_splash -threads $(NUM_CORES) -python scripts/check_floorplan.py \
	  --kit $(KIT) --config $(CONFIG) --pins flow/$(KIT)/$(LEVEL).pins $(WORK)/placed.odb

# Both levels; make -j2 runs them side by side
$(foreach stage,$(STAGES),$(eval $(stage)-all: $(addprefix $(stage)-,$(LEVELS))))
$(foreach stage,$(STAGES),$(foreach level,$(LEVELS),$(eval $(stage)-$(level): ; $$(MAKE) --no-print-directory $(stage) LEVEL=$(level))))

clean-flow: check-level
	rm -rf $(WORK)

# Verification and sign-off
-include make/*.mk
