# Ongole-TRIG on IHP SG13G2, settings for OpenROAD-flow-scripts

## Design
export DESIGN_NAME     = trig_top
export DESIGN_NICKNAME = trig_ihp
export PLATFORM        = ihp-sg13g2

export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE      = $(FLOW_ROOT)/constraints/trig_ihp.flow.sdc

export CORNERS = slow fast

export SKIP_REPORT_METRICS = 1

## Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS  = 5333

# ABC's area script is the faster of its two on this kit. The floorplan removes
# the buffers that ABC leaves, and repair_design buffers afresh.
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

export SYNTH_CANONICALIZE_TCL = $(FLOW_ROOT)/flow/common/synth_canonicalize.tcl

## Floorplan
export SCAN_EN_PORT  = scan_en
export PIN_ORDER     = $(FLOW_ROOT)/flow/ihp/trig_ihp.pins
export PIN_LAYER_H   = Metal3
export PIN_LAYER_V   = Metal2
export CORE_SPACE    = 10
export TARGET_UTILIZATION = 58
export ASPECT        = 1.2
# Measured on the first placement without guides: once the ABC buffers had
# gone, placement and repair_design added 3% of the synthesized area.
export REPAIR_ALLOWANCE   = 3

-include $(WORK_HOME)/core_area.mk

# Wire parasitics of every estimate from here on, fitted to sign-off's
# extraction (see the file). Over the 784 endpoints of pass-3's guided level
# within 1 ns of failing, global-route slack was 0.255 ns (median) and
# 0.954 ns (worst) better than extracted with the kit's values, and is
# 0.067 ns and 0.351 ns with these; SETUP_SLACK_MARGIN covers the 95th
# percentile, 0.200 ns.
export LAYER_PARASITICS_FILE = $(FLOW_ROOT)/flow/ihp/layer_rc.tcl

export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/common/post_floorplan.tcl
export MAKE_TRACKS        = $(FLOW_ROOT)/flow/ihp/make_tracks.tcl
export FASTROUTE_TCL      = $(FLOW_ROOT)/flow/ihp/fastroute.tcl
export PDN_TCL            = $(FLOW_ROOT)/flow/ihp/pdn.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

## Placement
export PLACE_DENSITY_LB_ADDON = 0.10
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_ROOT)/flow/common/regions.tcl
# Guides held through global placement: freed after the first pass, as on
# ASAP7, seeds did not hold the plan's columns on this kit (run pass-3). The
# kit's guides put the status snapshot beside the event file and each entry's
# clock gate beside its flops.
export SEED_SHARE             = 5
export HOLD_SEEDS             = 1
export REGION_GUIDES          = $(FLOW_ROOT)/flow/ihp/guides.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_ROOT)/flow/common/scan_chains.tcl

## Clock tree
# Liberty's fanout limit of 8 binds the tree as well.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
# Eight flops of a delay-line stage, 160 in a column 70 um wide and the core
# tall, lie up to about 85 um apart, so leaf clusters may span 100 um.
export CTS_CLUSTER_DIAMETER   = 100
# The tree builder's own choice, sg13g2_buf_16 throughout with dummy loads for
# balance, drew 36.8 mW of the clock group on the release-1.1 placement (typical
# corner, default activity); sg13g2_buf_8 alone without dummy loads drew 20.3 mW
# with the worst clock-pin slew at 0.133 ns, under sign-off's 0.15 ns
# (run record Release 1.2). CTS_ARGS replaces the stock flags, so all are here.
export CTS_BUF_LIST           = sg13g2_buf_8
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -buf_list $(CTS_BUF_LIST) -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_ROOT)/flow/common/post_cts.tcl
export FLOW_SDC               = $(FLOW_ROOT)/constraints/trig_ihp.flow.sdc
# Margins over the sign-off bars. At 0.05 ns, the enables of the event file's
# clock gates read +0.056 ns after repair at global route and -0.258 ns at
# sign-off, and 0.03 ns of hold margin left an input register 0.014 ns short.
# With the fitted parasitics the global-route estimate is at most 0.200 ns
# optimistic on 95% of the critical endpoints (run record Release 1.1).
export SETUP_SLACK_MARGIN     = 0.2
export HOLD_SLACK_MARGIN      = 0.05

## Routing

## Finishing
# Plain fill only: decap cells break M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

## ECO
# The ECO estimates the nets that it changes from placement. One resized
# driver's net came out 70 ps slower once extracted, so the setup margin
# covers that.
export ECO_SETUP_MARGIN = 0.1
export ECO_HOLD_MARGIN  = 0.02
# A driver on a failing path with more than 0.5 ns of output slew gets a
# buffer beside it. On one run an sg13g2_nand4_1 of the event file's read
# port, which has no larger size, drove 62 fF to the pairing at 1.13 ns of
# slew, and every endpoint that missed (by up to 0.18 ns) lay behind it.
export ECO_DRIVER_BUFFER = 0.5 sg13g2_buf_4
# Port registers balanced to the mean clock arrival where the tree leaves them
# off it (section Timing ECO of the physical plan). With the delay line in its
# columns and a tree of sg13g2_buf_8, every sample and mark register lay within
# -0.036 to +0.009 ns of the mean at global route (run record Release 1.2), so
# the balance is a fallback. It acts on registers more than 0.05 ns off the
# mean, early or late: half the port check's 0.107 ns bar, the other half left
# to the difference between the ECO's measure and the port check's extraction.
export PORT_REGISTER_SKEW = 0.05
export PORT_REGISTER_LATE = 0.05
# New balance buffers start as the tree's own cell and are tried as each of
# these, the one nearest the mean kept where it gains PORT_BALANCE_GAIN.
export PORT_BALANCE_BUFFER  = sg13g2_buf_8
export PORT_BALANCE_BUFFERS = sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1
