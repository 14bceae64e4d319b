# ============================================================================
# eco_shift_hold.tcl
# Shift-mode hold misses of a routed database
# ============================================================================

# Written in a session of its own, since the functional constraints that the
# repair round reads cannot be unloaded there: they hold scan_en at 0 and
# waive hold from the reset ports, which shift mode times.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_shift.sdc

set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_base.spef
}

# The port budgets count from the register nearest the mean arrival, which
# is found again on the extracted tree
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/6_0_shift.sdc
set_propagated_clock [all_clocks]

# Endpoints under the hold margin, one a line with the slack in ps
set margin $::env(HOLD_SLACK_MARGIN)
set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $margin]
set channel [open $::env(RESULTS_DIR)/6_0_shift_hold.txt w]
foreach path $paths {
  puts $channel [format "%s %.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $channel
utl::info FLW 760 "eco_shift_hold: [llength $paths] endpoints under the hold margin of $margin ps in shift mode"

# Every endpoint's hold slack in shift mode up to 150 ps, one a line, for a
# level's own step that moves clock arrivals (the top's useful skew in
# flow/cpe_top/eco_pre_repair.tcl): a capture clock made later there takes
# the same time from the shift path into the register's scan input, which
# the functional constraints do not time.
set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 150]
set channel [open $::env(RESULTS_DIR)/6_0_shift_slack.txt w]
foreach path $paths {
  puts $channel [format "%s %.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $channel
utl::info FLW 764 "eco_shift_hold: [llength $paths] endpoints under 150 ps of hold slack in shift mode"
report_worst_slack -min
