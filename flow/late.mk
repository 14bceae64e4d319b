# ============================================================================
# late.mk
# ORFS settings of global routing, detailed routing and the final stage
# ============================================================================
# Kept apart from common.mk so that flow/stage.sh reruns only the routing
# and final stages when one of these changes.

LATE_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/scripts

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Repair after global routing reads the tree's latencies and the global
# route's parasitics. The hold margin stays that of the tree stage.
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL    = $(LATE_SCRIPTS)/route_margins.tcl

# ----------------------------------------------------------------------------
# Detailed route and antennas
# ----------------------------------------------------------------------------

export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis at a level with straps there
export PRE_FINAL_REPORT_TCL = $(LATE_SCRIPTS)/finish_layer_rc.tcl

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# At the corner of the row and column channels west of the combiner the
# top's first global route ended with 36 overflowing gcells after 60
# iterations (GRT-0116). The row channel west of the lanes' link pins is now
# closed to cells, and the top's global route ends without overflow. Its main
# global route keeps the allowance to end with overflow, so that the
# congestion report of a failing route stays readable, while the flow's
# incremental routes that follow still stop on any overflow.
ifeq ($(DESIGN_NAME),cpe_top)
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
endif
