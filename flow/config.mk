# ---------------------------------------------------------------------------
# config.mk    Flow settings of the Glarus-CFR block
# ---------------------------------------------------------------------------

export PROJECT_ROOT           := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_DIR                = $(PROJECT_ROOT)/flow

export DESIGN_NAME             = glarus_cfr
export DESIGN_NICKNAME         = glarus_cfr
export PLATFORM                = asap7
export NUM_CORES               = 8

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# RTL files from the design description
RTL_LIST                       = $(shell $(FLOW_DIR)/rtl_files.py $(PROJECT_ROOT))
export VERILOG_FILES          ?= $(RTL_LIST)
export SYNTH_HDL_FRONTEND      = slang

export SDC_FILE                = $(FLOW_DIR)/glarus_cfr_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS  = 889

export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) is slow at this clock, so adders are left
# to the logic mapper.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc

# The units keep their hierarchy, so every cell carries its unit's name for
# the floorplan check and the path reports. Smaller modules are flattened.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 100000000
export SYNTH_CANONICALIZE_TCL  = $(FLOW_DIR)/synth_units.tcl

# RAMs
export ADDITIONAL_LEFS         = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                                 $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS         = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                                 $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY         = fake.*

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

export CORNERS                 = slow fast
export SLOW_LIB_FILES          = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES          = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Outline: 2:1 at 53% of the first synthesis (7,736 um2 of cells and
# 2,692 um2 of RAMs), from `make outline`.
export DIE_AREA               ?= 0 0 203.040 103.680
export CORE_AREA              ?= 2.160 2.160 200.880 101.520

export FOOTPRINT_TCL           = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL      = $(FLOW_DIR)/scan_flops.tcl

export MACRO_ROWS_HALO_X       = 2
export MACRO_ROWS_HALO_Y       = 2
export PDN_TCL                 = $(FLOW_DIR)/pdn.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export PLACE_DENSITY           = 0.62
export GPL_TIMING_DRIVEN       = 1
export GPL_ROUTABILITY_DRIVEN  = 1

# Chains are stitched by location once the cells have their places.
export POST_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/scan_chains.tcl
export POST_RESIZE_TCL         = $(FLOW_DIR)/place_repair.tcl

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

export CTS_BUF_LIST            = BUFx12_ASAP7_75t_L

# The tree builder evens out its leaf loads with dummy inverters on the
# clock nets. The gated trees took 487 of them, which switch every cycle and
# slow the trees that they balance, so none are inserted.
export CTS_ARGS                = -sink_clustering_enable -repair_clock_nets \
                                 -buf_list $(CTS_BUF_LIST) -dont_use_dummy_load
export PRE_CTS_TCL             = $(FLOW_DIR)/cts_prepare.tcl

# Timing is repaired in POST_CTS_TCL, once the port budgets have been set
# again against the built tree.
export SKIP_CTS_REPAIR_TIMING  = 1
export POST_CTS_TCL            = $(FLOW_DIR)/cts_repair.tcl
export TIMING_SDC_FILE         = $(FLOW_DIR)/glarus_cfr_flow.sdc

# Hold is repaired at both corners with a margin for flat timing at the SoC
# and for the difference between the flow's and sign-off's extraction. A
# margin of 10 ps left +4.6 ps at FF after extraction, and the block's hold
# can read 4 to 6 ps worse in flat timing at the SoC, so the margin is 15 ps.
export HOLD_SLACK_MARGIN       = 15
export SETUP_SLACK_MARGIN      = 0

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7

# High-fanout nets are split before global route's repair, and hold is
# repaired again at the extraction's wire loads.
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/grt_prepare.tcl
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/grt_hold.tcl

# ---------------------------------------------------------------------------
# Final report
# ---------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL    = $(FLOW_DIR)/final_prepare.tcl
export POST_FINAL_REPORT_TCL   = $(FLOW_DIR)/final_timing.tcl
