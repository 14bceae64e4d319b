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
