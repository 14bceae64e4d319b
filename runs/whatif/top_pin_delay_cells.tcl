# ============================================================================
# top_pin_delay_cells.tcl
# What-if: delay cells ahead of u_lane0's and u_lane1's clock pins as
# another master, on a routed top database, one corner a session
# ============================================================================
#
# Usage, from the project's root, once for each corner:
#   WI_CORNER=slow WI_COUNT=6 WI_MASTER=BUFx4_ASAP7_75t_L \
#   WI_RESULTS=build/cpe_top/results/asap7/cpe_top/eco3 \
#   openroad -no_init -exit runs/whatif/top_pin_delay_cells.tcl
# It reads the partitions' final views (build/views/final) and the routed
# SPEF, prints the partition clock pins' late and early arrivals before and
# after the swap and the worst hold into each partition. Run on the third
# ECO round's final of fd0996f, it gave the table of the RTL Repair Record,
# section 3.7. It edits nothing on disk.

set corner $::env(WI_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} stamp {211120.lib.gz 220122.lib.gz 211120.lib.gz 220123.lib 211120.lib.gz} {
  foreach vt {LVT RVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$stamp
  }
}
read_liberty build/views/final/cpe_lane_$corner.lib
read_liberty build/views/final/cpe_combiner_$corner.lib
read_db $::env(WI_RESULTS)/6_final.odb
read_sdc $::env(WI_RESULTS)/6_1_fill.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $::env(WI_RESULTS)/6_final.spef
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
set block [ord::get_db_block]
proc delay_cells {partition} {
  set block [ord::get_db_block]
  set inst [$block findInst clkbuf_partition_$partition]
  set cells {}
  while {1} {
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || [llength [$net getITerms]] != 2} break
    if {![string match clock_delay_* [$driver getName]] && ![string match eco_clock_delay* [$driver getName]]} break
    lappend cells $driver
    set inst $driver
  }
  return $cells
}
proc show {label} {
  set l {}
  foreach p {u_lane0 u_lane1 u_lane2 u_lane3 u_combiner} {
    set pin [get_pins $p/clk_core]
    set a [get_property $pin arrival_max_rise]; set e [get_property $pin arrival_min_rise]
    lappend l $a; lappend le $e
    puts [format "WI %s %s late %.1f early %.1f" $label $p $a $e]
  }
  puts [format "WI %s spread late %.1f early %.1f" $label [expr {[tcl::mathfunc::max {*}$l]-[tcl::mathfunc::min {*}$l]}] [expr {[tcl::mathfunc::max {*}$le]-[tcl::mathfunc::min {*}$le]}]]
}
show base
set n $::env(WI_COUNT)
set master $::env(WI_MASTER)
foreach p {u_lane0 u_lane1} {
  set cells [delay_cells $p]
  foreach c [lrange $cells 0 [expr {$n-1}]] { replace_cell [get_cells [$c getName]] [lindex [get_lib_cells */$master] 0] }
}
show "n$n"
report_worst_slack -max
report_worst_slack -min
report_tns
foreach p {u_lane0 u_lane1 u_lane2 u_lane3 u_combiner} {
  foreach side {min max} {
    set paths [find_timing_paths -path_delay $side -to [get_pins $p/*] -group_path_count 1]
    if {[llength $paths]} { puts [format "WI n%s %s %s in %.1f" $n $p $side [get_property [lindex $paths 0] slack]] }
  }
}
set cnt 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] { incr cnt }
puts "WI hold endpoints under 0: $cnt"
set cnt 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 10] { incr cnt }
puts "WI hold endpoints under 10: $cnt"
