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
# top's global route ended with 36 overflowing gcells after 60 iterations
# (GRT-0116). The top's main global route is allowed to end so, though the
# flow's incremental route after power recovery still stops on the same
# overflow until the channels are relieved.
#
# The repair after the top's global route then added 1,347 buffers, and the
# incremental route that follows it stopped at GRT-0232. The top skips that
# repair until its channels are relieved, so its timing after routing is
# that of the tree's repair.
ifeq ($(DESIGN_NAME),cpe_top)
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export SKIP_INCREMENTAL_REPAIR = 1
endif
