# Ongole-TRIG on ASAP7, settings for OpenROAD-flow-scripts

## Design
export DESIGN_NAME     = trig_top
export DESIGN_NICKNAME = trig_asap7
export PLATFORM        = asap7

export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE      = $(FLOW_ROOT)/constraints/trig_asap7.flow.sdc

# The first Vt gives the flops and clock buffers. RVT is left out: it is
# slower at the same area, and only the SLVT share is limited.
export ASAP7_USE_VT = LVT SLVT

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# DFFHQx4 has no scan twin, so flops must map to DFFHQN, whose twin is SDFH.
# The platform assigns this list with '=', which would drop the entry.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

export SKIP_REPORT_METRICS = 1

## Synthesis
export CORNER             = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS  = 800

# Adders go to the final ABC run rather than to the stock FAx1 and HAxp5 map,
# and synth skips its own ABC pass, for speed at 0.8 ns.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

export SYNTH_CANONICALIZE_TCL = $(FLOW_ROOT)/flow/common/synth_canonicalize.tcl

## Floorplan
export SCAN_EN_PORT  = scan_en
export PIN_ORDER     = $(FLOW_ROOT)/flow/asap7/trig_asap7.pins
export PIN_LAYER_H   = M4
export PIN_LAYER_V   = M5
export CORE_SPACE    = 2.16
export TARGET_UTILIZATION = 58
export ASPECT        = 1.2
# Measured on the first placement: the buffers that timing-driven placement
# removes weigh about as much as those repair_design adds.
export REPAIR_ALLOWANCE   = 0
# The platform's tap pitch
export TAP_DISTANCE  = 25

-include $(WORK_HOME)/core_area.mk

export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/common/post_floorplan.tcl
export PDN_TCL            = $(FLOW_ROOT)/flow/asap7/pdn.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

## Placement
export PLACE_DENSITY_LB_ADDON = 0.10
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_ROOT)/flow/common/regions.tcl
export SEED_SHARE             = 5
export POST_GLOBAL_PLACE_TCL  = $(FLOW_ROOT)/flow/common/scan_chains.tcl

## Clock tree
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on
# M5 and above (19 ohm/um or less).
export CLOCK_WIRE_LAYER       = M5
export PRE_CTS_TCL            = $(FLOW_ROOT)/flow/common/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_ROOT)/flow/common/post_cts.tcl
export FLOW_SDC               = $(FLOW_ROOT)/constraints/trig_asap7.flow.sdc
# Hold margin in ps over the 8 ps of uncertainty. With 3 ps, one scan link
# read 0.025 ps short at sign-off after repair at global route, so the estimate
# there was at least 3 ps optimistic, and 6 ps is twice that. The chains now
# keep each clock gate's flops together, so the margin costs 1,112 hold
# buffers at the tree, where 3 ps with chains across gated groups cost 2,361.
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 6

## Routing
# Global-route capacity, eased most on the pin layers M2 and M3 so that long
# wires go up to M4 to M7. With the platform's flat 0.25, global routing used
# 50% of M2 and 1% of M6 and M7, and detailed routing took 30 minutes a pass.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/asap7/route_layers.tcl

## Finishing

## ECO
# Margins in ps, over the uncertainty, for nets estimated from placement. With
# 3 ps of hold margin the ECO changed 80 cells for one endpoint that missed by
# 0.025 ps, and the router did not settle.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN  = 0
# Pins whose nets are rerouted from the start, for a router that stops with
# DRT-1231 on them. None is named for the current placement.
export ECO_REROUTE_PINS =
