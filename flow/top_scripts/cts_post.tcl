# ============================================================================
# cts_post.tcl
# Top constraints again after the tree, then repair
# ============================================================================

# Port budgets count from the tree's mean arrival from here on. The SDC's
# create_clock leaves the clocks ideal, so they are propagated again.
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. scripts flow.sdc]
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
