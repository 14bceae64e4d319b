# ============================================================================
# cts_post.tcl
# Top clock balance by delay buffers, constraints again, repair
# ============================================================================

set ::block [ord::get_db_block]
set block   $::block
set dbu     [$block getDbUnitsPerMicron]

# Port budgets count from the tree's mean arrival from here on. The SDC's
# create_clock leaves the clocks ideal, so they are propagated again.
set ::clock_tree_built 1
source [file join [file dirname [info script]] flow_top.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set ::delay_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set ::delays 0

# A chain of delay buffers ahead of one clock pin, beside it
proc delay_pin {iterm count} {
  lassign [[$iterm getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set parent [$iterm getNet]
    set buffer [odb::dbInst_create $::block $::delay_cell "clock_delay_${::delays}"]
    set net    [odb::dbNet_create $::block "clock_delay_net_${::delays}"]
    $net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    incr ::delays
  }
}

source [file join [file dirname [info script]] cts_views.tcl]

proc register_arrivals {} {
  return [top_views::arrivals]
}

# Flops below a clock net, through the buffers and gates of its tree
proc registers_below {net} {
  set found {}
  set pending [list $net]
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
      } elseif {[string match ICG* $master]} {
        lappend pending [[$inst findITerm GCLK] getNet]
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
    return ""
  }
  return [expr {$sum / $count}]
}

# ----------------------------------------------------------------------------
# Long leaves
# ----------------------------------------------------------------------------

# In the strip, a narrow column 243 um tall, the tree builder's leaves took
# flops up to 140 um apart despite the clustering diameter of 30 um, and
# the routed top read 154 ps of clock slew at TT on seven flops of such
# leaves against 60 ps (run 6). A leaf whose flops span more than 40 um is
# split here: its sinks are halved along the longer side until each group
# spans 30 um at most, and each group gets a buffer of the leaf's own kind
# at its centre, driven from the net above the leaf, so that the groups stay
# at the leaf's depth. Run 10's split buffers hung below the leaf, and their
# flops came up to 50 ps after the rest of their branch at FF.
proc sink_groups {sinks limit} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$dx + $dy <= $limit || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set index [expr {$dy >= $dx ? 2 : 1}]
  set sorted [lsort -real -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [sink_groups [lrange $sorted $half end] $limit]]
}

set ::split_leaves 0
set ::split_buffers 0
# Leaves first, then the nets above them, which the leaves' group buffers
# have joined
foreach pass {leaves mixed} {
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  set leaf 1
  set flops 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
      continue
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$inst getMaster] getName]
    # The tree builder's dummy loads stay on the leaf. In run 7c a leaf
    # with one of them went unsplit with flops 130 um apart, and read 62.7
    # ps of clock slew at TT.
    if {[string match clkload* [$inst getName]]} {
      continue
    }
    # A net that drives flops and the tree's buffers together is split as
    # well, after the leaves, whose group buffers join it. In run 14 such
    # nets of the queues' gated trees, 13 loads over 50 um of the strip,
    # read 80 to 100 ps of clock slew at TT at their flops (limit 60 ps),
    # and in run 15, whose split visited them before the leaves' groups
    # had joined them, 97 ps.
    if {[string match SDFH* $master] || [string match DFF* $master]} {
      incr flops
    } elseif {![string match BUFx* $master] || $pass eq "leaves"} {
      set leaf 0
      break
    }
    set box [$inst getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  if {!$leaf || !$flops || $driver eq "" || [llength $sinks] < 2 ||
      ![string match BUFx* [[$driver getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span <= 40.0} {
    continue
  }
  set parent [[$driver findITerm A] getNet]
  if {$parent eq "NULL"} {
    continue
  }
  set groups [sink_groups $sinks 30.0]
  foreach group $groups {
    set sx 0.0
    set sy 0.0
    foreach sink $group {
      set sx [expr {$sx + [lindex $sink 1]}]
      set sy [expr {$sy + [lindex $sink 2]}]
    }
    set buffer [odb::dbInst_create $block [$driver getMaster] "clkbuf_split_$::split_buffers"]
    set group_net [odb::dbNet_create $block "clknet_split_$::split_buffers"]
    $group_net setSigType CLOCK
    $buffer setLocation [expr {int($sx / [llength $group] * $dbu)}] [expr {int($sy / [llength $group] * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $group_net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $group_net
    }
    incr ::split_buffers
  }

  # The old leaf buffer goes, with the dummy loads left on it
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr ::split_leaves
}
}
utl::info FLW 984 "cts_post: $::split_leaves leaves over 40 um split by $::split_buffers buffers"

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# The tree builder gives each region's free flops a subtree of their own and
# hangs the clock gates beside it, so a gated branch carries the gate and a
# tree of its own below it. In run 10 the gated flops of every region came
# 30 to 90 ps after its free flops at SS, and the tree stage repaired hold
# at 2,283 functional endpoints (a queue's staged entry into its stored
# entries) and at most scan inputs. Each region is therefore balanced to its
# latest branch: the subtrees that hold only free flops, and each earlier
# gate, get delay buffers until their flops' mean meets it.
set regions {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_region_* [$inst getName]]} {
    dict set regions [string range [$inst getName] 14 end] $inst
  }
}

# Loads below a net that lead to free flops only, and the gates, through
# the tree's buffers
proc branches {net} {
  set free {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates $inst
    } elseif {[string match SDFH* $master]} {
      lappend free $iterm
    } elseif {[string match BUFx* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lassign [branches $output] below_free below_gates
      if {![llength $below_gates]} {
        lappend free $iterm
      } else {
        lappend free {*}$below_free
        lappend gates {*}$below_gates
      }
    }
  }
  return [list $free $gates]
}

# Flops below a free branch's input pin
proc branch_registers {iterm} {
  set inst [$iterm getInst]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    return [list [string map {\\ ""} [$inst getName]]]
  }
  return [registers_below [[$inst findITerm Y] getNet]]
}

for {set round 0} {$round < 3} {incr round} {
  set arrivals [register_arrivals]
  set inserted 0
  dict for {name root} $regions {
    lassign [branches [[$root findITerm Y] getNet]] free gates
    set means {}
    foreach iterm $free {
      set mean [mean_of $arrivals [branch_registers $iterm]]
      if {$mean ne ""} {
        lappend means [list $iterm $mean]
      }
    }
    foreach gate $gates {
      set mean [mean_of $arrivals [registers_below [[$gate findITerm GCLK] getNet]]]
      if {$mean ne ""} {
        lappend means [list [$gate findITerm CLK] $mean]
      }
    }
    if {[llength $means] < 2} {
      continue
    }
    set target [tcl::mathfunc::max {*}[lmap item $means {lindex $item 1}]]
    if {$round == 0} {
      utl::info FLW 991 [format "cts_post: region %s, %d free branches and %d gates, latest at %.0f ps" \
        $name [llength $free] [llength $gates] $target]
    }
    foreach item $means {
      lassign $item iterm mean
      set count [expr {int(floor(($target - $mean) / 16.0))}]
      if {$count > 0} {
        delay_pin $iterm $count
        incr inserted $count
      }
    }
  }
  if {!$inserted} {
    break
  }
  estimate_parasitics -placement
}
utl::info FLW 985 "cts_post: $::delays delay buffers ahead of clock gates and free branches"

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Each region's root gets delay buffers until the mean of its flops meets
# that of the latest region. A delay buffer ahead of a root adds 16 to 30 ps,
# so the chains grow over a few rounds from a step of 24 ps.
proc region_means {regions} {
  set arrivals [register_arrivals]
  set means {}
  dict for {name root} $regions {
    set mean [mean_of $arrivals [registers_below [[$root findITerm Y] getNet]]]
    if {$mean ne ""} {
      dict set means $name $mean
    }
  }
  return $means
}

set means [region_means $regions]
set latest [tcl::mathfunc::max {*}[dict values $means]]

# A partition pin can only be delayed. u_lane3's pin hangs at the spine's
# far end: its arrival plus the lane's own latency read 514 ps against the
# top flops' 459 ps, and the routed top read u_lane3 96 ps after them at FF
# (run 6). So the regions are delayed to the latest partition as well.
foreach entry $::partition_clock_pins {
  set name [lindex $entry 0]
  set floor [expr {[get_property [get_pins $name/clk_core] arrival_max_rise]
                   + [top_views::latency [[[$block findInst $name] getMaster] getName]]}]
  utl::info FLW 983 [format "cts_post: %s at %.0f ps with its own latency, before any delay" $name $floor]
  set latest [expr {max($latest, $floor)}]
}
dict for {name mean} $means {
  utl::info FLW 989 [format "cts_post: region %s at %.0f ps, latest %.0f ps" $name $mean $latest]
}
for {set round 0} {$round < 4} {incr round} {
  set inserted 0
  dict for {name mean} $means {
    set count [expr {int(floor(($latest - $mean) / 24.0))}]
    if {$count > 0} {
      delay_pin [[dict get $regions $name] findITerm A] $count
      incr inserted $count
    }
  }
  if {!$inserted} {
    break
  }
  estimate_parasitics -placement
  set means [region_means $regions]
}
dict for {name mean} $means {
  utl::info FLW 990 [format "cts_post: region %s at %.0f ps after its delays" $name $mean]
}

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------

# Each partition's buffer gets delay buffers, one a round, until the pin's
# arrival plus the partition's own latency is within 12 ps of the mean of
# the top's flops. A first trial of two at a time overshot by up to 60 ps.
set arrivals [register_arrivals]
set top_mean [mean_of $arrivals [dict keys $arrivals]]
for {set round 0} {$round < 16} {incr round} {
  set inserted 0
  foreach entry $::partition_clock_pins {
    set name    [lindex $entry 0]
    set inst    [$block findInst $name]
    set latency [top_views::latency [[$inst getMaster] getName]]
    set arrival [get_property [get_pins $name/clk_core] arrival_max_rise]
    if {$round == 0} {
      utl::info FLW 987 [format "cts_post: %s/clk_core at %.0f ps before its delays" $name $arrival]
    }
    if {$top_mean - $latency - $arrival > 12.0} {
      delay_pin [[$block findInst clkbuf_partition_${name}] findITerm A] 1
      incr inserted
    }
  }
  if {!$inserted} {
    break
  }
  estimate_parasitics -placement
}
estimate_parasitics -placement
foreach entry $::partition_clock_pins {
  set name [lindex $entry 0]
  set latency [top_views::latency [[[$block findInst $name] getMaster] getName]]
  utl::info FLW 988 [format "cts_post: %s/clk_core arrival %.0f ps, with its latency %.0f ps, top flops %.0f ps" \
    $name [get_property [get_pins $name/clk_core] arrival_max_rise] \
    [expr {[get_property [get_pins $name/clk_core] arrival_max_rise] + $latency}] $top_mean]
}
global_connect
utl::info FLW 986 "cts_post: $::delays delay buffers in all"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] cts_scan.tcl]
top_scan::restitch

# The port budgets count from a register near the mean arrival, which the
# delays above have moved, so the constraints are read again for the repair
source [file join [file dirname [info script]] flow_top.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -verbose -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -max_buffer_percent 60
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
