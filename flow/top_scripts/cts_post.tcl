# ============================================================================
# cts_post.tcl
# Partition clock pins onto the trunk, constraints again, repair
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Port budgets count from the tree's mean arrival from here on. The SDC's
# create_clock leaves the clocks ideal, so they are propagated again.
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. scripts flow.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Partition latency from its slow view
# ----------------------------------------------------------------------------

# Midway between the view's min and max clock tree path of clk_core, in ps
proc view_latency {master} {
  foreach path $::env(SLOW_LIB_FILES) {
    if {![string match *${master}*.lib $path]} {
      continue
    }
    set file [open $path]
    set text [read $file]
    close $file
    set values {}
    foreach kind {min max} {
      if {[regexp "timing_type : ${kind}_clock_tree_path;\[^\}\]*?values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
        lappend values $value
      }
    }
    if {[llength $values] == 2} {
      return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
    }
  }
  utl::error FLW 982 "cts_post: no clock tree latency for $master in the slow views"
}

# ----------------------------------------------------------------------------
# Top flops and trunk nets
# ----------------------------------------------------------------------------

set arrivals {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set top_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# Ungated trunk and branch nets below the clk_core port, with the arrival
# and place of the buffer that drives each
set trunk {}
set pending [list [[$block findBTerm clk_core] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm isInputSignal] == 0} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUFx* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL"} {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    lassign [$inst getLocation] x y
    lappend trunk [list [$output getNet] $arrival $x $y]
    lappend pending [$output getNet]
  }
}

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------

# Each partition's clock pin gets a buffer of the tree's own cell beside it,
# whose input joins the trunk net that meets the mean of the top's flops
# with the partition's latency, the buffer (about 18 ps) and 0.3 ps for
# each um of buffered wire to it. A trial that hung the pins on trunk nets
# up to 120 um away read 800 ps on those wires after global routing, since
# they ran round the partitions, so nets within 60 um are preferred.
set partition_cell [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
foreach entry $::partition_clock_pins {
  lassign $entry inst_name root
  set inst    [$block findInst $inst_name]
  set iterm   [$inst findITerm clk_core]
  set latency [view_latency [[$inst getMaster] getName]]
  set target  [expr {$top_mean - $latency - 18.0}]
  lassign [$iterm getAvgXY] found pin_x pin_y

  set best NULL
  set cost 0
  foreach candidate $trunk {
    lassign $candidate net arrival x y
    set wire [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set here [expr {abs($arrival + 0.3 * $wire - $target) + ($wire > 60 ? 2 * ($wire - 60) : 0)}]
    if {$best eq "NULL" || $here < $cost} {
      set best $net
      set cost $here
      set best_arrival $arrival
      set best_wire $wire
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 983 "cts_post: no trunk net for $inst_name"
  }

  # Outside the partition's halo, in the channel that its pin faces
  set box [$inst getBBox]
  if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
    set buffer_y [expr {[$box yMin] - 3 * $dbu}]
  } else {
    set buffer_y [expr {[$box yMax] + 2 * $dbu}]
  }
  set buffer [odb::dbInst_create $block $partition_cell "clkbuf_partition_${inst_name}"]
  set net    [odb::dbNet_create $block "clknet_partition_${inst_name}"]
  $net setSigType CLOCK
  $buffer setLocation $pin_x $buffer_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  utl::info FLW 984 [format "cts_post: %s/clk_core below %s (%.0f ps, %.0f um), latency %.0f ps, top flops %.0f ps" \
    $inst_name [$best getName] $best_arrival $best_wire $latency $top_mean]
}
global_connect

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# The tree leaves each gated branch early against the free flops (by up to
# 120 ps at FF in the first top tree), which broke hold between branches and
# setup at the gates' enables. Each gate gets a chain of buffers ahead of
# its clock pin until its flops' mean arrival meets that of the free flops.
set delay_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

proc register_arrivals {} {
  set found {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    dict set found [get_full_name [get_cells -of_objects $pin]] [get_property $pin arrival_max_rise]
  }
  return $found
}

# Register instances below a gate, through the buffers of its branch
proc gated_registers {gate} {
  set found {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUFx* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match SDFH* $master]} {
        # The database escapes the brackets that timing names leave bare
        lappend found [string map {\\ ""} [$inst getName]]
      }
    }
  }
  return $found
}

proc mean_of {arrivals names} {
  set sum 0.0
  set count 0
  foreach name $names {
    if {[dict exists $arrivals $name]} {
      set sum [expr {$sum + [dict get $arrivals $name]}]
      incr count
    }
  }
  if {!$count} {
    utl::error FLW 987 "cts_post: no clock arrival for [lindex $names 0] and the rest of its group"
  }
  return [expr {$sum / $count}]
}

set gates {}
set gated {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set names [gated_registers $inst]
    if {[llength $names]} {
      lappend gates [list $inst $names]
      lappend gated {*}$names
    }
  }
}

set added 0
for {set round 0} {$round < 3} {incr round} {
  set arrivals [register_arrivals]
  set free {}
  foreach name [dict keys $arrivals] {
    if {$name in $gated} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [regsub -all {([][])} $name {\\\1}]]
    }
    if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend free $name
    }
  }
  set free_mean [mean_of $arrivals $free]
  set inserted 0
  foreach entry $gates {
    lassign $entry gate names
    set early [expr {$free_mean - [mean_of $arrivals $names]}]
    set count [expr {int(floor($early / 16.0))}]
    if {$round == 0} {
      utl::info FLW 985 [format "cts_post: %s branch %.0f ps ahead of the free flops (%.0f ps)" \
        [$gate getName] $early $free_mean]
    }
    lassign [$gate getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set clock_pin [$gate findITerm CLK]
      set parent    [$clock_pin getNet]
      set buffer    [odb::dbInst_create $block $delay_cell "gate_delay_${added}"]
      set net       [odb::dbNet_create $block "gate_delay_net_${added}"]
      $net setSigType CLOCK
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $parent
      $clock_pin disconnect
      $clock_pin connect $net
      [$buffer findITerm Y] connect $net
      incr added
      incr inserted
    }
  }
  if {!$inserted} {
    break
  }
  estimate_parasitics -placement
}
global_connect
utl::info FLW 986 "cts_post: $added delay buffers ahead of [llength $gates] clock gates"

# Arrivals at the partitions' pins
estimate_parasitics -placement
foreach entry $::partition_clock_pins {
  set name [lindex $entry 0]
  utl::info FLW 988 [format "cts_post: %s/clk_core arrival %.0f ps" $name \
    [get_property [get_pins $name/clk_core] arrival_max_rise]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The spread of the top's register tree (about 130 ps at FF) needs more hold
# buffers than the 20% of the instances that repair may add by default, at
# which the first full run stopped (RSZ-0060)
estimate_parasitics -placement
repair_timing -verbose -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -max_buffer_percent 60
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
