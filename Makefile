# Ongole-TRIG physical flow on OpenROAD-flow-scripts

LEVEL     ?= trig_asap7
LEVELS    := trig_asap7 trig_ihp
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

.PHONY: help check-level synth floorplan place clean-flow check-floorplan image timing $(foreach stage,synth floorplan place,$(stage)-all $(stage)-trig_asap7 $(stage)-trig_ihp)
help:
	@echo "make synth|floorplan|place LEVEL=trig_asap7|trig_ihp   one stage of one level"
	@echo "make place-all                                         both levels, side by side with -j2"
	@echo "make timing LEVEL=...                                  placed setup timing, func mode, slow corner"
	@echo "make image LEVEL=...                                   picture of the placement, build/LEVEL/placed.png"
	@echo "make check-floorplan LEVEL=...                         floorplan and scan check of build/LEVEL/placed.odb"
	@echo "make clean-flow LEVEL=...                              drop a level's flow results"

# Inputs by stage
# A stage runs again when the content of its inputs changes, not their dates:
# its stamp is named after a hash of them and of the stage before it, and each
# stage reads its own section of the kit's config.mk.
rtl_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
config_section = sed -n '/^\#\# $(1)$$/,/^\#\# /p' $(CONFIG)

SYNTH_INPUTS     = $(rtl_files) constraints/$(LEVEL).flow.sdc
FLOORPLAN_INPUTS = $(addprefix flow/common/,size_core.tcl scan_twins.tcl scan_flops.tcl pins.tcl post_floorplan.tcl) \
                   $(wildcard flow/$(KIT)/*.tcl flow/$(KIT)/*.pins)
PLACE_INPUTS     = flow/common/regions.tcl

ifneq ($(KIT),)
ifneq ($(wildcard $(DESIGN_JSON)),)
SYNTH_HASH := $(shell { $(call config_section,Design); $(call config_section,Synthesis); \
                cat $(SYNTH_INPUTS); } | sha256sum | cut -c1-16)
FLOORPLAN_HASH := $(shell { echo $(SYNTH_HASH); $(call config_section,Floorplan); \
                cat $(FLOORPLAN_INPUTS); } | sha256sum | cut -c1-16)
PLACE_HASH := $(shell { echo $(FLOORPLAN_HASH); $(call config_section,Placement); \
                cat $(PLACE_INPUTS); } | sha256sum | cut -c1-16)
endif
endif

ORFS = $(MAKE) --no-print-directory -C $(WORK) -f $(FLOW_HOME)/Makefile \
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
	rm -f $(STAMPS)/synth.* $(STAMPS)/floorplan.* $(STAMPS)/place.*
	$(ORFS) clean_synth clean_floorplan clean_place
	$(ORFS) synth
	cp $(RESULTS)/1_2_yosys.v $(WORK)/synth.v
	touch $@

# Floorplan: the core is sized from the synthesized netlist first
floorplan: check-level $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
$(STAMPS)/floorplan.$(FLOORPLAN_HASH): | $(STAMPS)/synth.$(SYNTH_HASH)
	rm -f $(STAMPS)/floorplan.* $(STAMPS)/place.*
	$(ORFS) clean_floorplan clean_place
	rm -f $(ORFS_WORK)/core_area.mk
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/size_core.tcl RUN_LOG_NAME_STEM=2_0_size_core \
	  CORE_AREA_FILE=$(ORFS_WORK)/core_area.mk
	$(ORFS) floorplan
	cp $(RESULTS)/2_floorplan.odb $(WORK)/floorplan.odb
	touch $@

# Placement, judged by the floorplan check
place: check-level $(STAMPS)/place.$(PLACE_HASH)
$(STAMPS)/place.$(PLACE_HASH): | $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
	rm -f $(STAMPS)/place.*
	$(ORFS) clean_place
	$(ORFS) place
	cp $(RESULTS)/3_3_place_gp.odb $(WORK)/global_placed.odb
	cp $(RESULTS)/3_place.odb $(WORK)/placed.odb
	$(MAKE) --no-print-directory check-floorplan LEVEL=$(LEVEL) BUILD_DIR=$(BUILD_DIR)
	touch $@

# Setup timing of the placed level, functional mode at the slow corner
timing: check-level
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing \
	  TIMING_ODB=$(WORK)/placed.odb TIMING_SDC=$(CURDIR)/constraints/$(LEVEL).func.sdc | tee $(WORK)/placed_timing.txt

# Picture of the placed level
image: check-level
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/layout_image.tcl RUN_LOG_NAME_STEM=layout_image \
	  IMAGE_ODB=$(WORK)/placed.odb IMAGE_PNG=$(WORK)/placed.png

check-floorplan: check-level
	$(OPENROAD) -exit -no_splash -threads $(NUM_CORES) -python scripts/check_floorplan.py \
	  --kit $(KIT) --config $(CONFIG) --pins flow/$(KIT)/$(LEVEL).pins $(WORK)/placed.odb

# Both levels; make -j2 runs them side by side
STAGES := synth floorplan place
$(foreach stage,$(STAGES),$(eval $(stage)-all: $(addprefix $(stage)-,$(LEVELS))))
$(foreach stage,$(STAGES),$(foreach level,$(LEVELS),$(eval $(stage)-$(level): ; $$(MAKE) --no-print-directory $(stage) LEVEL=$(level))))

clean-flow: check-level
	rm -rf $(WORK)

# Verification and sign-off
-include make/*.mk
