# ============================================================================
# eco_pre_repair.tcl
# The top's clock balanced on the routed database, and its longest wires
# buffered, ahead of the ECO's repair
# ============================================================================

# Sourced by flow/scripts/eco.tcl after it has read the routed SPEF, so the
# arrivals here are extracted ones, at SS. The tree stage balances the
# regions and the partition pins on placement parasitics, with every clock
# wire taken as M5; routed, run 7c read a leaf of the strip's tree 87 ps
# before the port registers' mean (u_ingress.in_ready, port skew 86.5 ps
# against 47.2 ps) and u_lane3's pin 79.5 ps after the top's flops at FF.
#  - each leaf (a net that drives only flops) whose flops' mean is over
#    15 ps before its region's mean gets delay buffers ahead of its driver,
#    as many as fit below that mean;
#  - each region's root gets delay buffers until its mean meets the middle
#    region's, or the latest partition pin with the partition's own latency;
#  - each partition's buffer gets delay buffers until the pin with its
#    latency meets the mean of the top's flops, to the nearest buffer.
# Then each data pin over the slew limit whose driver stands far away gets
# a buffer halfway along (the end of this file).
# Buffers are only added, never removed. A step that delayed the leaves of
# the port registers up to 20 ps before the latest of them (round 9b) was
# taken out: sign-off read 122 port registers over the limit after it
# against 6 before, with the worst unchanged. A trial of the same balance on the
# global route (run 8, runs/fourth_pass.rst) was undone by the next global
# route from scratch, which moved the regions by up to 86 ps; on the routed
# database only the new buffers' own nets are routed again. The ECO's
# legalization, routing and hold repair follow.

source [file join $::env(TOP_SCRIPTS) cts_views.tcl]

set block [ord::get_db_block]
set ::eco_clock_cell BUFx2_ASAP7_75t_R
set ::eco_clock_count 0

# insert_buffer legalizes each new buffer with the detailed placer, which
# stopped with a floating-point exception (in pointOffMacro) before the
# placer had read the rows; check_placement reads them.
check_placement

namespace eval eco_clock {
  # A chain of delay buffers ahead of one clock pin, beside it. The
  # resizer's insert_buffer keeps the estimator's parasitics in step, which
  # direct database edits did not (EST-0104 in the repair that follows).
  proc delay {iterm count} {
    set inst [$iterm getInst]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $::eco_clock_cell -load_pins $pin -location $location \
        -buffer_name eco_clock_delay -net_name eco_clock_net
      incr ::eco_clock_count
    }
  }

  # The clock input of a tree cell
  proc clock_input {inst} {
    foreach pin {A CLK} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        return $iterm
      }
    }
    return NULL
  }

  proc arrivals {} {
    return [top_views::arrivals]
  }

  proc mean {values} {
    if {![llength $values]} {
      return ""
    }
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    return [expr {$sum / [llength $values]}]
  }

  # Flops and leaf drivers below a net, through buffers and clock gates.
  # A leaf driver is a buffer or gate whose output drives only flops.
  proc tree_below {net} {
    set flops {}
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {$net eq "NULL"} {
        continue
      }
      set here {}
      set pure 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match clkload* [$inst getName]]} {
          continue
        }
        if {[string match BUFx* $master]} {
          lappend pending [[$inst findITerm Y] getNet]
          set pure 0
        } elseif {[string match ICG* $master]} {
          lappend pending [[$inst findITerm GCLK] getNet]
          set pure 0
        } elseif {[string match SDFH* $master]} {
          # The database escapes the brackets that timing names leave bare
          lappend here [string map {\\ ""} [$inst getName]]
        }
      }
      lappend flops {*}$here
      # Only a net that drives nothing but flops is a leaf: delaying the
      # driver of a mixed net would delay the branches below it too
      if {[llength $here] && $pure} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend leaves [list [$iterm getInst] $here]
          }
        }
      }
    }
    return [list $flops $leaves]
  }

  proc values_of {arrivals names} {
    set values {}
    foreach name $names {
      if {[dict exists $arrivals $name]} {
        lappend values [dict get $arrivals $name]
      }
    }
    return $values
  }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

set regions {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_region_* [$inst getName]]} {
    dict set regions [string range [$inst getName] 14 end] $inst
  }
}
set partitions {}
foreach name {u_lane0 u_lane1 u_lane2 u_lane3 u_combiner} {
  set inst [$block findInst clkbuf_partition_$name]
  if {$inst eq "NULL"} {
    utl::error FLW 742 "eco_clock: no clock buffer for $name"
  }
  dict set partitions $name [list $inst [top_views::latency [[[$block findInst $name] getMaster] getName]]]
}

proc eco_clock_report {label} {
  upvar regions regions partitions partitions
  set arrivals [eco_clock::arrivals]
  set all [dict values $arrivals]
  set top [eco_clock::mean $all]
  set lines [format "eco_clock: %s: top flops %.0f ps (%.0f to %.0f)" $label $top \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
  dict for {name root} $regions {
    set values [eco_clock::values_of $arrivals [lindex [eco_clock::tree_below [[$root findITerm Y] getNet]] 0]]
    if {[llength $values]} {
      append lines [format "\n  region %-8s %5.0f ps (%.0f to %.0f)" $name [eco_clock::mean $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
  dict for {name entry} $partitions {
    lassign $entry buffer latency
    set arrival [get_property [get_pins $name/clk_core] arrival_max_rise]
    append lines [format "\n  %-10s pin %5.0f ps, with its latency %5.0f ps" $name $arrival [expr {$arrival + $latency}]]
  }
  utl::info FLW 743 $lines
}
eco_clock_report "routed"

# A later round on a balanced database (ECO_CLOCK_BALANCE=0 in its
# arguments) leaves the balance out: the useful skew below has moved some
# flops on purpose, and balancing their leaves again would undo it.
if {![info exists ::env(ECO_CLOCK_BALANCE)] || $::env(ECO_CLOCK_BALANCE)} {
  # ----------------------------------------------------------------------------
  # Delays
  # ----------------------------------------------------------------------------

  # A BUFx2 ahead of a clock pin adds about 25 ps at SS. Leaves and regions
  # take the whole buffers that fit below their target, never one past it:
  # in run 8's round, with counts rounded to the nearest, u_ingress.held[16]
  # came out 63.7 ps after the port registers' mean at SS (limit 47.2 ps).
  set step 25.0
  set arrivals [eco_clock::arrivals]
  set added {}
  proc eco_clock_shift {added name} {
    if {[dict exists $added $name]} {
      return [dict get $added $name]
    }
    return 0.0
  }

  # Leaves: each up to its region's mean
  set leaf_buffers 0
  set region_flops {}
  dict for {name root} $regions {
    lassign [eco_clock::tree_below [[$root findITerm Y] getNet]] flops leaves
    dict set region_flops $name $flops
    set region_mean [eco_clock::mean [eco_clock::values_of $arrivals $flops]]
    if {$region_mean eq ""} {
      continue
    }
    foreach leaf $leaves {
      lassign $leaf driver names
      set leaf_mean [eco_clock::mean [eco_clock::values_of $arrivals $names]]
      if {$leaf_mean eq "" || $region_mean - $leaf_mean <= 15.0} {
        continue
      }
      set count [expr {int(floor(($region_mean - $leaf_mean) / $step))}]
      if {$count > 0} {
        eco_clock::delay [eco_clock::clock_input $driver] $count
        incr leaf_buffers $count
        foreach flop $names {
          dict set added $flop [expr {$count * $step}]
        }
      }
    }
  }
  utl::info FLW 744 "eco_clock: $leaf_buffers delay buffers ahead of early leaves"

  # Regions: each up to the middle region's mean, or to the latest partition
  # pin with its latency if that is later. A region later than the target
  # keeps its arrival: on a global route of run 7c's tree database one region
  # read 1,159 ps (its root's wire went round the partitions), and balancing
  # the rest to it took every flop to 1,364 ps with 756 buffers.
  set means {}
  dict for {name flops} $region_flops {
    set values {}
    foreach flop $flops {
      if {[dict exists $arrivals $flop]} {
        lappend values [expr {[dict get $arrivals $flop] + [eco_clock_shift $added $flop]}]
      }
    }
    if {[llength $values]} {
      dict set means $name [eco_clock::mean $values]
    }
  }
  set sorted [lsort -real [dict values $means]]
  set target [lindex $sorted [expr {[llength $sorted] / 2}]]
  dict for {name entry} $partitions {
    lassign $entry buffer latency
    set target [expr {max($target, [get_property [get_pins $name/clk_core] arrival_max_rise] + $latency)}]
  }
  set region_buffers 0
  dict for {name mean} $means {
    set count [expr {int(floor(($target - $mean) / $step))}]
    if {$count > 0} {
      eco_clock::delay [[dict get $regions $name] findITerm A] $count
      incr region_buffers $count
      foreach flop [dict get $region_flops $name] {
        dict set added $flop [expr {[eco_clock_shift $added $flop] + $count * $step}]
      }
    }
    utl::info FLW 746 [format "eco_clock: region %-8s %5.0f ps, %d delay buffers, target %.0f ps" \
      $name $mean [expr {max($count, 0)}] $target]
  }

  # Partition pins: each to the mean of the top's flops as they will be
  set sum 0.0
  dict for {flop arrival} $arrivals {
    set sum [expr {$sum + $arrival + [eco_clock_shift $added $flop]}]
  }
  set top [expr {$sum / [dict size $arrivals]}]
  set pin_buffers 0
  dict for {name entry} $partitions {
    lassign $entry buffer latency
    set arrival [get_property [get_pins $name/clk_core] arrival_max_rise]
    set count [expr {int(floor(($top - $latency - $arrival) / $step + 0.5))}]
    if {$count > 0} {
      eco_clock::delay [$buffer findITerm A] $count
      incr pin_buffers $count
    }
    utl::info FLW 747 [format "eco_clock: %-10s at %.0f ps with its latency, %d delay buffers, top flops %.0f ps" \
      $name [expr {$arrival + $latency}] [expr {max($count, 0)}] $top]
  }
  utl::info FLW 745 "eco_clock: $::eco_clock_count delay buffers in all"
} else {
  utl::info FLW 748 "eco_clock: balance left out (ECO_CLOCK_BALANCE=0)"
}

# ----------------------------------------------------------------------------
# Long wires
# ----------------------------------------------------------------------------

# Run 9's slew misses sat at the ends of wires from the strip to col_l1,
# 113 um across u_lane1 (place5306 to place5305 read 657 ps at SS, and its
# path missed setup by 85.0 ps). The round's slew repair left them: each
# net's pins stand in the strip and the column, and it buffered none of
# them. Here each data pin over the slew limit at SS whose driver stands
# over 40 um away gets a BUFx4 halfway along, which the round's
# legalization moves to the nearest row outside the partition.
set long_buffers 0
tee -quiet -variable report "report_check_types -max_slew -violators -scenes slow"
foreach line [split $report \n] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  # The database escapes the brackets of instance names
  set name [string map {[ \\[ ] \\]} $name]
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  if {[[$iterm getNet] getSigType] eq "CLOCK"} {
    continue
  }
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$iterm getAvgXY] found x1 y1
  lassign [$driver getAvgXY] found x0 y0
  set units [$block getDbUnitsPerMicron]
  if {(abs($x1 - $x0) + abs($y1 - $y0)) / double($units) <= 40.0} {
    continue
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $name] \
    -location [list [expr {($x0 + $x1) / 2.0 / $units}] [expr {($y0 + $y1) / 2.0 / $units}]] \
    -buffer_name eco_long_wire -net_name eco_long_net
  incr long_buffers
}
utl::info FLW 749 "eco_clock: $long_buffers buffers halfway along long wires over the slew limit"

# ----------------------------------------------------------------------------
# Useful skew at setup misses
# ----------------------------------------------------------------------------

# Run 16's routed round left setup at -128.4 ps on 22 endpoints (runs/
# sixth_pass.rst 5). The worst, path 1's lane port registers, are clocked
# in the south channel 97 ps before the queue registers in the strip that
# launch into them, and their own outputs into u_lane1 had over 500 ps to
# spare; the next, the clock gates of path 1's queue entries in col_u, are
# clocked 160 ps before the reset register that launches into their enable.
# Each clock sink (a flop, or a clock gate with every flop below it) whose
# data or enable pin misses setup gets one BUFx2 ahead of its clock pin at
# a time, until it meets the round's setup margin, all such sinks together,
# and the timing is updated between steps, so that paths between two sinks
# that are both made later are timed as they will be. A sink takes no further
# buffer once one more would bring a path that it launches under the setup
# margin, or a hold check at its data or enable pins under the hold margin
# plus the sign-off allowance below. Registers that a top-level port reaches
# or feeds are left alone, since the port budgets count from their mean
# arrival.
#
# A later capture clock also takes time from the shift path into the
# register's scan input, which the functional constraints do not time: the
# shift-mode hold slacks that eco_shift_hold.tcl wrote (6_0_shift_slack.txt)
# are reduced by the fast-corner delay of the buffers added, and a scan
# input that then falls under the hold margin gets delay buffers ahead of
# it beyond those that the round's shift step will add.
namespace eval eco_skew {
  # Per BUFx2 ahead of a clock pin, in ps: the least gain at SS, the most
  # cost at SS and at FF (run 16's extracted tree: 22 to 33 ps at SS, 11 to
  # 14 ps at FF)
  variable gain 22.0
  variable slow_cost 33.0
  variable fast_cost 14.0
  # Run 16's ECO round read egress_tready's hold at FF 9 ps better than
  # sign-off did
  variable allowance [expr {[info exists ::env(ECO_SKEW_HOLD_ALLOWANCE)] ?
                             $::env(ECO_SKEW_HOLD_ALLOWANCE) : 10.0}]

  # Worst setup slack over the path groups, in ps. sta::worst_slack_scene
  # read -1,306 ps here after the first step, where the paths' own worst
  # was -61.7 ps.
  proc setup {} {
    set worst ""
    foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    return $worst
  }

  # Worst hold slack into the pins from a launch that does not move with
  # them: paths launched by the moving flops (the sink's own, and those of
  # every sink still being made later) keep their hold slack when both ends
  # move together, as on a register's own enable loop.
  proc hold {pins moving} {
    set worst ""
    foreach pin $pins {
      set found {}
      foreach path [find_timing_paths -to $pin -path_delay min -group_path_count 50 \
                      -endpoint_path_count 50] {
        set start [get_full_name [get_property $path startpoint]]
        lappend found [list [file dirname $start] [get_property $path slack]]
      }
      foreach entry $found {
        lassign $entry launch slack
        if {[dict exists $moving $launch]} {
          continue
        }
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        break
      }
    }
    return $worst
  }

  proc worst {pins property} {
    set worst ""
    foreach pin $pins {
      set value [get_property $pin $property]
      if {$value eq "" || $value eq "INF"} {
        continue
      }
      if {$worst eq "" || $value < $worst} {
        set worst $value
      }
    }
    return $worst
  }

  # True where a top-level port reaches the sink's data pins or its outputs
  # reach one
  proc at_port {data outputs} {
    # A top-level port's name is the only one without a hierarchy divider
    foreach pin [get_fanin -to $data -flat -startpoints_only] {
      if {[string first / [get_full_name $pin]] < 0} {
        return 1
      }
    }
    foreach pin [get_fanout -from $outputs -flat -endpoints_only] {
      if {[string first / [get_full_name $pin]] < 0} {
        return 1
      }
    }
    return 0
  }
}

set skew_target $::env(SETUP_SLACK_MARGIN)
set skew_hold [expr {$::env(HOLD_SLACK_MARGIN) + $eco_skew::allowance}]
set shift_slack {}
set channel [open $::env(RESULTS_DIR)/6_0_shift_slack.txt]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 2} {
    dict set shift_slack [lindex $line 0] [lindex $line 1]
  }
}
close $channel

# Sink name -> {clock pin, flops below it, data and enable pins, outputs}
set skew_sinks {}
set skew_count {}
set skew_left {}
set skew_buffers 0
for {set step_index 1} {$step_index <= 10} {incr step_index} {
  set grow {}
  # The paths are read out first: a timing update below (the slacks of the
  # sinks' pins) frees them, and reading one after that crashed the session
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $skew_target] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  foreach end $ends {
    lassign $end pin_name end_slack
    # A top-level port's name is the only one without a hierarchy divider
    if {[string first / $pin_name] < 0} {
      continue
    }
    set pin [get_pins $pin_name]
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[dict exists $skew_left $name]} {
      continue
    }
    # New sinks are taken only where they miss; a sink once taken goes on
    # up to the margin
    if {![dict exists $skew_sinks $name] && $end_slack >= 0.0} {
      continue
    }
    if {![dict exists $skew_sinks $name]} {
      set master [get_property $cell ref_name]
      if {[string match SDFH* $master]} {
        set flops [list $name]
        set checked [get_pins $name/D]
      } elseif {[string match ICG* $master]} {
        set inst [sta::sta_to_db_inst $cell]
        set flops [lindex [eco_clock::tree_below [[$inst findITerm GCLK] getNet]] 0]
        set checked [get_pins $name/ENA]
      } else {
        dict set skew_left $name "not a flop or clock gate"
        continue
      }
      set outputs {}
      foreach flop $flops {
        lappend checked {*}[get_pins $flop/D]
        lappend outputs {*}[get_pins $flop/QN]
      }
      if {![llength $outputs] || [eco_skew::at_port $checked $outputs]} {
        dict set skew_left $name "at a top-level port"
        continue
      }
      dict set skew_sinks $name [list [get_pins $name/CLK] $flops $checked $outputs]
      dict set skew_count $name 0
    }
    lassign [dict get $skew_sinks $name] clock flops checked outputs
    set moving {}
    dict for {other entry} $skew_sinks {
      if {$other eq $name || ![dict exists $skew_left $other]} {
        foreach flop [lindex $entry 1] {
          dict set moving $flop 1
        }
      }
    }
    set launch [eco_skew::worst $outputs slack_max]
    set hold [eco_skew::hold $checked $moving]
    if {$launch ne "" && $launch - $eco_skew::slow_cost < $skew_target} {
      dict set skew_left $name [format "launch slack %.1f ps" $launch]
      continue
    }
    if {$hold ne "" && $hold - $eco_skew::fast_cost < $skew_hold} {
      dict set skew_left $name [format "hold slack %.1f ps" $hold]
      continue
    }
    lappend grow $name
  }
  if {![llength $grow]} {
    break
  }
  # Sinks on one clock net take one buffer together, at their mean place
  set groups {}
  foreach name $grow {
    set iterm [[sta::sta_to_db_inst [get_cells $name]] findITerm CLK]
    dict lappend groups [[$iterm getNet] getName] $iterm
    dict incr skew_count $name
  }
  set units [$block getDbUnitsPerMicron]
  dict for {net iterms} $groups {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins [get_pins "[$inst getName]/CLK"]
    }
    set count [llength $iterms]
    insert_buffer -buffer_cell $::eco_clock_cell -load_pins $pins \
      -location [list [expr {$sum_x / $count / $units}] [expr {$sum_y / $count / $units}]] \
      -buffer_name eco_clock_delay -net_name eco_clock_net
    incr ::eco_clock_count
    incr skew_buffers
  }
  utl::info FLW 750 [format "eco_skew: step %d, %d clock sinks one buffer later, worst setup %.1f ps" \
    $step_index [llength $grow] [eco_skew::setup]]
}

dict for {name reason} $skew_left {
  if {![dict exists $skew_count $name] || ![dict get $skew_count $name]} {
    utl::info FLW 753 "eco_skew: $name left as it was: $reason"
  }
}

# Scan inputs of the flops made later, against their shift-mode hold. The
# shift path into a scan input loses only the difference between its own
# flop's delay and that of the chain flop before it, which often sits on the
# same leaf and was made later with it.
namespace eval eco_skew {
  # The flop that launches into a scan input, through any buffers
  proc chain_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      if {$driver eq ""} {
        return ""
      }
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        return [string map {\\ ""} [$inst getName]]
      }
      set net [[$inst findITerm A] getNet]
    }
    return ""
  }
}
set flop_count {}
dict for {name count} $skew_count {
  foreach flop [lindex [dict get $skew_sinks $name] 1] {
    dict set flop_count $flop $count
  }
}
set scan_buffers 0
set units [$block getDbUnitsPerMicron]
set margin $::env(HOLD_SLACK_MARGIN)
dict for {name count} $skew_count {
  if {!$count} {
    continue
  }
  lassign [dict get $skew_sinks $name] clock flops checked outputs
  set sink_buffers 0
  foreach flop $flops {
    set scan "$flop/SI"
    set inst [sta::sta_to_db_inst [get_cells $flop]]
    set source [eco_skew::chain_source [$inst findITerm SI]]
    set shift [expr {$count - ([dict exists $flop_count $source] ? [dict get $flop_count $source] : 0)}]
    if {$shift <= 0} {
      continue
    }
    set slack [expr {[dict exists $shift_slack $scan] ? [dict get $shift_slack $scan] : 150.0}]
    # The round's shift step adds buffers for a pin already under the margin
    set before [expr {$slack < $margin ? int(ceil(($margin - $slack) / 10.0)) : 0}]
    set after [expr {$slack - $shift * $eco_skew::fast_cost}]
    set needed [expr {$after < $margin ? int(ceil(($margin - $after) / 10.0)) : 0}]
    lassign [$inst getLocation] x y
    for {set index $before} {$index < $needed} {incr index} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $scan] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name eco_skew_scan -net_name eco_skew_scan_net
      incr scan_buffers
      incr sink_buffers
    }
  }
  utl::info FLW 751 [format "eco_skew: %s %d buffers later, %d scan-input buffers%s" $name $count \
    $sink_buffers [expr {[dict exists $skew_left $name] ? ", stopped by [dict get $skew_left $name]" : ""}]]
}
utl::info FLW 752 [format "eco_skew: %d clock buffers on %d sinks, %d scan-input buffers; worst setup %.1f ps" \
  $skew_buffers \
  [llength [lmap {name count} $skew_count {expr {$count ? $name : [continue]}}]] \
  $scan_buffers [eco_skew::setup]]

# ----------------------------------------------------------------------------
# Hold from top-level inputs into the partitions
# ----------------------------------------------------------------------------

# Round 1 of run 16 (runs/seventh_pass.rst 4) left egress_tready into
# u_combiner/egress_tready at -0.9 ps of hold at FF in sign-off, +7.5 ps in
# the round's own timing, where its setup slack read 38.1 ps (52.4 ps in
# sign-off): the hold repair, which keeps 20 ps of setup, did not reach the
# hold margin there. Each partition pin that a top-level input reaches with
# a hold slack under the margin plus the sign-off allowance first gets the
# buffers between the port and the pin swapped to RVT, one at a time, and
# then BUFx2 cells ahead of it, as long as its setup slack in this timing
# stays at 10 ps or more: that path runs from a port at its budget into a
# partition pin, with no wire left to route but the new cells' own.
# Only a round that sets ECO_PORT_HOLD=1 in its arguments takes this step.
namespace eval eco_port {
  # The round's parasitics again: the estimate, then the routed SPEF over it
  proc parasitics {} {
    if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) eq "placement"} {
      estimate_parasitics -placement
    } else {
      estimate_parasitics -global_routing
    }
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RESULTS_DIR)/6_0_base.spef
    }
  }
  proc hold {pin} {
    set worst ""
    foreach path [find_timing_paths -to $pin -path_delay min -group_path_count 1 \
                    -endpoint_path_count 1] {
      set worst [get_property $path slack]
    }
    return $worst
  }
}
set port_buffers 0
set port_swaps 0
set port_setup_floor 10.0
# The sign-off allowance of this path stays 10 ps (section 1.2 of the record)
set port_hold_target [expr {$::env(HOLD_SLACK_MARGIN) + 10.0}]
if {[info exists ::env(ECO_PORT_HOLD)] && $::env(ECO_PORT_HOLD)} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $port_hold_target] {
    lappend ends [list [get_full_name [get_property $path endpoint]] \
                       [get_full_name [get_property $path startpoint]] [get_property $path slack]]
  }
  set units [$block getDbUnitsPerMicron]
  foreach end $ends {
    lassign $end pin_name start_name hold
    # The endpoint is a partition pin, the startpoint a top-level port
    if {[string first / $start_name] >= 0 || [string first / $pin_name] < 0} {
      continue
    }
    set inst [$block findInst [file dirname $pin_name]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [get_pins $pin_name]
    set before_hold $hold
    set before_setup [get_property $pin slack_max]
    # The buffers from the port to the pin, nearest the pin first
    set chain {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      lappend chain [$driver getInst]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    set swapped_here 0
    foreach buffer $chain {
      if {[eco_port::hold $pin] >= $port_hold_target} {
        break
      }
      set master [[$buffer getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem]} {
        continue
      }
      set name [string map {\\ ""} [$buffer getName]]
      replace_cell $name ${stem}R
      incr swapped_here
      if {[get_property $pin slack_max] < $port_setup_floor} {
        replace_cell $name $master
        break
      }
      incr port_swaps
    }
    # replace_cell leaves the parasitics of the swapped cells' nets marked
    # invalid, and the resizer's next command (insert_buffer here or in the
    # repeater step below) then stops with EST-0104 (inconsistent
    # parasitics state), as the second round on the repaired RTL's first
    # top did after two swaps. The estimate is made again and the routed
    # SPEF read over it, as at the round's start (flow/scripts/eco.tcl);
    # a swap changes no wire, so every net keeps its routed parasitics.
    if {$swapped_here} {
      eco_port::parasitics
    }
    set driver_xy [expr {[llength $chain] ? [[lindex $chain 0] getLocation] : {}}]
    while {$driver_xy ne {} && [eco_port::hold $pin] < $port_hold_target
           && [get_property $pin slack_max] - 27.0 >= $port_setup_floor} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
        -location [list [expr {double([lindex $driver_xy 0]) / $units}] \
                        [expr {double([lindex $driver_xy 1]) / $units}]] \
        -buffer_name eco_port_hold -net_name eco_port_hold_net
      incr port_buffers
    }
    utl::info FLW 757 [format "eco_port_hold: %s from %s, hold %.1f to %.1f ps, setup %.1f to %.1f ps" \
      $pin_name $start_name $before_hold [eco_port::hold $pin] $before_setup [get_property $pin slack_max]]
  }
  utl::info FLW 758 "eco_port_hold: $port_swaps buffers swapped to RVT, $port_buffers added ahead of partition pins"
}

# ----------------------------------------------------------------------------
# Repeaters at named partition pins
# ----------------------------------------------------------------------------

# Flat timing of run 16's second round as it was without this step
# (record of the eighth pass, section 2) missed func setup at SS by
# 41.1 ps from scan_in[9] into u_combiner/scan_in[1]: the net from the
# port's input buffer (input321, BUFx4) runs 153 um, from the west channel
# along the row channel, with 6.95 kOhm and 57 fF, and the pin's first
# cell inside the partition reads 304.9 ps with the wire. The combiner's
# view gives that pin a scalar setup arc, so the round's own timing and
# sign-off, which both time the partition by its view, do not see the
# slow slew at the pin. Each pin named in ECO_REPEATER_PINS gets a BUFx4
# halfway between its driver and the pin, which the round's legalization
# moves to the nearest free row outside the partitions.
set repeaters 0
if {[info exists ::env(ECO_REPEATER_PINS)] && $::env(ECO_REPEATER_PINS) ne ""} {
  set units [$block getDbUnitsPerMicron]
  foreach name $::env(ECO_REPEATER_PINS) {
    set inst [$block findInst [file dirname $name]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      utl::error FLW 765 "eco_repeater: $name is no pin of a partition"
    }
    set iterm [$inst findITerm [file tail $name]]
    if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      utl::error FLW 765 "eco_repeater: $name is no connected input pin"
    }
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      utl::error FLW 765 "eco_repeater: $name has no driving cell"
    }
    lassign [$iterm getAvgXY] found x1 y1
    lassign [$driver getAvgXY] found x0 y0
    set before [get_property [get_pins $name] slack_max]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name] \
      -location [list [expr {($x0 + $x1) / 2.0 / $units}] [expr {($y0 + $y1) / 2.0 / $units}]] \
      -buffer_name eco_repeater -net_name eco_repeater_net
    incr repeaters
    utl::info FLW 766 [format "eco_repeater: %s from %s, %.1f um, setup %.1f to %.1f ps in this timing" \
      $name [[$driver getInst] getName] \
      [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($units)}] \
      $before [get_property [get_pins $name] slack_max]]
  }
}
utl::info FLW 767 "eco_repeater: $repeaters repeaters at partition pins"
