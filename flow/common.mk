# ============================================================================
# common.mk
# ORFS settings shared by every level
# ============================================================================

PROJECT_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts
RTL_DIR      := $(PROJECT_DIR)/rtl
ASAP7_DIR     = $(FLOW_HOME)/platforms/asap7

export PLATFORM = asap7

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export VERILOG_FILES      = $(shell python3 $(FLOW_SCRIPTS)/rtl_files.py $(RTL_DIR) $(DESIGN_NAME))
export SYNTH_HDL_FRONTEND = slang
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT

# The stock adder map and ABC inside Yosys's own script both cost the clock
# at this size, so the adders are left to the final ABC pass
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 943

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The flow reads the functional constraints with scan left free, so that
# repair also sees the scan shift paths
export SDC_FILE = $(FLOW_SCRIPTS)/flow.sdc

export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export PDN_TCL            = $(FLOW_SCRIPTS)/pdn.tcl

export PARTITION_MARGIN = 1.08

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_SCRIPTS)/place_repair.tcl
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# Smaller clusters than the stock 20 sinks within 50 um keep the leaves'
# clock slew under sign-off's 60 ps at the typical corner, which six pins of
# the first routed combiner missed at 75 ps. Gated branches are balanced
# by level against the free ones.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size 12 -sink_clustering_max_diameter 30 \
                  -balance_levels

export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Extracted wires read slower than the placement and global-route
# estimates. The first routed combiner had 65 pins up to 40 ps over the
# 320 ps slew limit, which repair had judged met.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# Hold inside a block read 4 to 6 ps worse in flat timing than alone
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 0

export SKIP_REPORT_METRICS = 0

# ----------------------------------------------------------------------------
# Routing and final stage
# ----------------------------------------------------------------------------

include $(PROJECT_DIR)/flow/late.mk
