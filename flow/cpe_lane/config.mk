# ============================================================================
# config.mk
# ORFS configuration of cpe_lane
# ============================================================================

export DESIGN_NAME = cpe_lane

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export FUNC_SDC = $(PROJECT_DIR)/constraints/cpe_lane_func.sdc

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export PARTITION_UTILIZATION = 54
export PARTITION_ASPECT      = 1.05

# Two SRAMs stacked in each column need 84 um of core
export PARTITION_MIN_HEIGHT = 88

export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/lane_macros.tcl
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 1.08

export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/lane_pins.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY = 0.60
