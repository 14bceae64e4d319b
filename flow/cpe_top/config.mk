# ============================================================================
# config.mk
# ORFS settings for cpe_top, the assembled block
# ============================================================================

PROJECT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export TOP_SCRIPTS = $(PROJECT)/flow/top_scripts

export DESIGN_NAME     = cpe_top
export DESIGN_NICKNAME = cpe_top

include $(PROJECT)/flow/common.mk

# Partition hooks of the shared settings that the top replaces with its own
export PRE_FLOORPLAN_TCL             =
export PRE_CTS_TCL                   = $(TOP_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL                  = $(TOP_SCRIPTS)/cts_post.tcl

# ============================================================================
# Partition views
# ============================================================================

# Abstract LEF and Liberty of cpe_lane and cpe_combiner. A slow and a fast
# view are used where they exist, otherwise the typical one at both corners.
PARTITION_VIEWS ?= $(PROJECT)/build/views

view_at = $(firstword $(wildcard $(foreach name,$(1)_$(2) $(1)_typical $(1)_typ $(1),$(PARTITION_VIEWS)/$(name).lib)))

# Views written before a partition's clock tree carry its bare clock net as
# nanoseconds of insertion delay. Those are read with the clock taken as
# ideal, as the top's own clocks are until its tree is built.
IDEAL_VIEWS = $(WORK_HOME)/partition_views
PARTITION_SLOW_LIBS := $(shell python3 $(TOP_SCRIPTS)/ideal_views.py $(IDEAL_VIEWS) \
                         $(call view_at,cpe_lane,slow) $(call view_at,cpe_combiner,slow))
PARTITION_FAST_LIBS := $(shell python3 $(TOP_SCRIPTS)/ideal_views.py $(IDEAL_VIEWS) \
                         $(call view_at,cpe_lane,fast) $(call view_at,cpe_combiner,fast))

export ADDITIONAL_LEFS += $(PARTITION_VIEWS)/cpe_lane.lef $(PARTITION_VIEWS)/cpe_combiner.lef

# The partitions' layouts, merged into the top's GDS
# A partition whose final comes from an ECO names that variant in its
# final_variant file
PARTITION_RESULTS = $(PROJECT)/build/$(1)/results/asap7/$(1)/$(or $(file <$(PROJECT)/flow/$(1)/final_variant),base)
export ADDITIONAL_GDS = $(call PARTITION_RESULTS,cpe_lane)/6_final.gds \
                        $(call PARTITION_RESULTS,cpe_combiner)/6_final.gds
export ADDITIONAL_LIBS += $(PARTITION_SLOW_LIBS)

# ============================================================================
# Synthesis
# ============================================================================

export VERILOG_FILES    = $(shell python3 $(TOP_SCRIPTS)/top_rtl_files.py $(PROJECT)/rtl)
export SYNTH_BLACKBOXES = cpe_lane cpe_combiner
export FUNC_SDC         = $(PROJECT)/constraints/cpe_top_func.sdc
# The top's flow constraints add the shift mode's reset hold (flow_top.sdc)
export SDC_FILE         = $(TOP_SCRIPTS)/flow_top.sdc

export ABC_CLOCK_PERIOD_IN_PS = 943.4

# The lane queues are flops by design, well above the default memory limit
export SYNTH_MEMORY_MAX_BITS = 16384

# DFFHQx4 has no scan twin. The platform sets this list after the design,
# so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# ============================================================================
# Corners
# ============================================================================

export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_FAST_LIBS)

# ============================================================================
# Floorplan
# ============================================================================

# The L-shaped outline, partition origins and channels are derived from the
# partitions' LEF outlines (Fellah-CPE top floorplan, section 2).
TOP_OUTLINE ?= polygon
PARTITION_LEFS = $(PARTITION_VIEWS)/cpe_lane.lef $(PARTITION_VIEWS)/cpe_combiner.lef

export DIE_AREA  := $(shell python3 $(TOP_SCRIPTS)/derive_plan.py die $(TOP_OUTLINE) $(PARTITION_LEFS))
export CORE_AREA := $(shell python3 $(TOP_SCRIPTS)/derive_plan.py core $(TOP_OUTLINE) $(PARTITION_LEFS))
ifeq ($(strip $(DIE_AREA)),)
$(error derive_plan.py found no partition outlines in $(PARTITION_VIEWS))
endif
export TOP_OUTLINE

export FOOTPRINT_TCL      = $(TOP_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_SCRIPTS)/scan_swap.tcl
export PDN_TCL            = $(TOP_SCRIPTS)/pdn.tcl
export MACRO_ROWS_HALO_X  = 1.08
export MACRO_ROWS_HALO_Y  = 1.08

# The top routes signals up to M7, which runs north and south over the
# partitions, and leaves M8 and M9 to the grid (requirements, Targets, layers). Run
# 9 routed on M8 as well, and sign-off's routing check failed on 407 nets
# above M7 (runs/fourth_pass.rst).
export MAX_ROUTING_LAYER = M7

# The top's global route takes the shared margins and its own slew margin
export PRE_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/route_layers.tcl

# ============================================================================
# Placement
# ============================================================================

# Every pin is placed by the floorplan, so the skip-IO placement does not
# run. After the main global placement the record slice is moved beside
# the combiner's group pins (place_slices.tcl), and the chains are stitched.
export POST_GLOBAL_PLACE_SKIP_IO_TCL =
export POST_GLOBAL_PLACE_TCL         = $(TOP_SCRIPTS)/place_post.tcl

export PRE_DETAIL_PLACE_TCL = $(TOP_SCRIPTS)/channels_release.tcl

# At 0.55 the flops behind each lane queue entry's clock gate spread over
# up to 120 x 180 um, and the gated branches grew wires of 89 ps and 268 ps
# of slew. At 0.70 a trial global placement halved that spread.
export PLACE_DENSITY = 0.70
