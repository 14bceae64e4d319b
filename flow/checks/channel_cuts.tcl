# ============================================================================
# channel_cuts.tcl
# Wires and global-route use at the top's channel cuts
# ============================================================================

# Settings from run_channel_cuts.sh
set odb_file $::env(CHANNEL_CUTS_ODB)
set placed   $::env(CHANNEL_CUTS_PLACED)

# M2 carries the pins of the top's cells in the channels, so it is reported
# apart and left out of the use figure
set shared_layers {M2}

set partitions {u_lane0 u_lane1 u_lane2 u_lane3 u_combiner}

set misses {}

proc miss {text} {
  lappend ::misses $text
  puts "MISS  $text"
}

proc give_up {text} {
  miss $text
  puts "channel_cuts: FAILED, [llength $::misses] miss(es)"
  exit 1
}

proc um {value} {
  return [format %.3f [expr {$value / $::units}]]
}

# ============================================================================
# Layout
# ============================================================================

if {[catch {read_db $odb_file} message]} {
  give_up "cannot read $odb_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  give_up "$odb_file holds no block"
}
set tech [ord::get_db_tech]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Partition boxes in DBU
foreach name $partitions {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    give_up "no instance $name"
  }
  if {![[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    give_up "$name is not a placed block"
  }
  set box [$inst getBBox]
  set west($name) [$box xMin]
  set bottom($name) [$box yMin]
  set east($name) [$box xMax]
  set top($name) [$box yMax]
}

# Die outline edges, as {x0 y0 x1 y1}
set corners [[$block getDieAreaPolygon] getPoints]
set points {}
for {set index 0} {$index < [$corners size]} {incr index} {
  set point [$corners get $index]
  lappend points [list [$point getX] [$point getY]]
}
if {[lindex $points 0] eq [lindex $points end]} {
  set points [lrange $points 0 end-1]
}
if {[llength $points] < 4} {
  give_up "the die outline has [llength $points] corners"
}
set outline_edges {}
foreach from $points to [concat [lrange $points 1 end] [lrange $points 0 0]] {
  lappend outline_edges [concat $from $to]
}

# Heights of the outline edges over x, and the nearest outline edge east
# of x at height y
proc outline_over {x} {
  set found {}
  foreach edge $::outline_edges {
    lassign $edge x0 y0 x1 y1
    if {$y0 == $y1 && $x > min($x0, $x1) && $x < max($x0, $x1)} {
      lappend found $y0
    }
  }
  return $found
}

proc die_east {x y} {
  set found {}
  foreach edge $::outline_edges {
    lassign $edge x0 y0 x1 y1
    if {$x0 == $x1 && $x0 > $x && $y > min($y0, $y1) && $y < max($y0, $y1)} {
      lappend found $x0
    }
  }
  return [tcl::mathfunc::min {*}$found]
}

# ============================================================================
# Cut lines
# ============================================================================

# A cut is {name label axis position low high}. Axis x is a line at
# x = position from y = low to high, across an east-west channel. Axis y
# is a line at y = position across a north-south channel.
set lower_row_top [tcl::mathfunc::max $top(u_lane1) $top(u_lane2) $top(u_lane3)]
set lower_row_bottom [tcl::mathfunc::min $bottom(u_lane1) $bottom(u_lane2) $bottom(u_lane3)]
set upper_row_bottom [tcl::mathfunc::min $bottom(u_lane0) $bottom(u_combiner)]

set upper_column [expr {($east(u_lane0) + $west(u_combiner)) / 2}]
set west_column [expr {($east(u_lane1) + $west(u_lane2)) / 2}]
set east_column [expr {($east(u_lane2) + $west(u_lane3)) / 2}]
set lane1_middle [expr {($west(u_lane1) + $east(u_lane1)) / 2}]

set upper_low [tcl::mathfunc::max $bottom(u_lane0) $bottom(u_combiner)]
set upper_high [tcl::mathfunc::min $top(u_lane0) $top(u_combiner)]
set upper_middle [expr {($upper_low + $upper_high) / 2}]
set lower_low [tcl::mathfunc::max $bottom(u_lane1) $bottom(u_lane2) $bottom(u_lane3)]
set lower_high [tcl::mathfunc::min $top(u_lane1) $top(u_lane2) $top(u_lane3)]
set lower_middle [expr {($lower_low + $lower_high) / 2}]

set combiner_middle [expr {($bottom(u_combiner) + $top(u_combiner)) / 2}]
set notch_edge [die_east $east(u_combiner) $combiner_middle]
set egress_line [expr {($east(u_combiner) + $notch_edge) / 2}]

proc row_channel_top {x} {
  return [expr {min($::upper_row_bottom, [tcl::mathfunc::max {*}[outline_over $x]])}]
}

proc die_bottom {x} {
  return [tcl::mathfunc::min {*}[outline_over $x]]
}

set cuts [list \
  [list R1 "row channel"                 x $upper_column  $lower_row_top [row_channel_top $upper_column]] \
  [list R2 "row channel"                 x $west_column   $lower_row_top [row_channel_top $west_column]] \
  [list R3 "row channel under the notch" x $east_column   $lower_row_top [row_channel_top $east_column]] \
  [list S0 "south channel"               x $lane1_middle  [die_bottom $lane1_middle] $lower_row_bottom] \
  [list S1 "south channel"               x $west_column   [die_bottom $west_column] $lower_row_bottom] \
  [list S2 "south channel"               x $east_column   [die_bottom $east_column] $lower_row_bottom] \
  [list U1 "upper column channel"        y $upper_middle  $east(u_lane0) $west(u_combiner)] \
  [list L1 "lower column channel, west"  y $lower_middle  $east(u_lane1) $west(u_lane2)] \
  [list L2 "lower column channel, east"  y $lower_middle  $east(u_lane2) $west(u_lane3)] \
  [list E1 "egress gap"                  x $egress_line   $bottom(u_combiner) $top(u_combiner)] \
]

puts "Database  $odb_file"
puts ""
puts "Partitions (um)"
foreach name $partitions {
  puts [format "  %-11s  (%s, %s) to (%s, %s)" $name \
    [um $west($name)] [um $bottom($name)] [um $east($name)] [um $top($name)]]
}
puts ""

foreach cut $cuts {
  lassign $cut name label axis position low high
  if {$high - $low <= 0} {
    miss "$name has no channel at $axis = [um $position] um ([um $low] to [um $high] um)"
  }
}

# ============================================================================
# Wires by the pin bounding boxes
# ============================================================================

foreach cut $cuts {
  set wires([lindex $cut 0]) 0
}
set counted_nets 0

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set xs {}
  set ys {}
  foreach pin [concat [$net getITerms] [$net getBTerms]] {
    set box [$pin getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {[llength $xs] < 4} {
    continue
  }
  incr counted_nets
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]

  foreach cut $cuts {
    lassign $cut name label axis position low high
    if {$axis eq "x"} {
      set hit [expr {$x0 < $position && $x1 > $position && $y0 <= $high && $y1 >= $low}]
    } else {
      set hit [expr {$y0 < $position && $y1 > $position && $x0 <= $high && $x1 >= $low}]
    }
    if {$hit} {
      incr wires($name)
    }
  }
}
if {$counted_nets == 0} {
  give_up "no signal net with two pins in $odb_file"
}

# ============================================================================
# Global route at each cut
# ============================================================================

# The gcell grid keeps, for each layer and gcell, the layer's track count
# as capacity and, as usage, the wires across the gcell's edge plus the
# router's reduction (layer adjustment, straps, blockages). The wires are
# counted from the route guides, those to pins included, which reproduces
# the router's demand on every layer. The usable tracks are the track count
# less the remainder.
set routed [expr {!$placed}]
if {$routed} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL" || $grid eq ""} {
    give_up "$odb_file holds no gcell grid, so it was not globally routed"
  }
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  if {[llength $grid_x] < 2 || [llength $grid_y] < 2} {
    give_up "the gcell grid of $odb_file is empty"
  }
  set die_box [$block getDieArea]
  lappend grid_x [$die_box xMax]
  lappend grid_y [$die_box yMax]

  # Routing layers that the router filled
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    if {[$grid getCapacity $layer 0 0] > 0} {
      lappend layers $layer
      set direction([$layer getName]) [$layer getDirection]
    }
  }
  if {![llength $layers]} {
    give_up "the gcell grid of $odb_file gives no layer a capacity"
  }

  # Gcell edge nearest each cut line, and the gcells across the channel
  foreach cut $cuts {
    lassign $cut name label axis position low high
    if {$axis eq "x"} {
      set bounds $grid_x
      set across $grid_y
      set along_direction HORIZONTAL
    } else {
      set bounds $grid_y
      set across $grid_x
      set along_direction VERTICAL
    }
    set edge 1
    for {set index 2} {$index < [llength $bounds] - 1} {incr index} {
      if {abs([lindex $bounds $index] - $position) < abs([lindex $bounds $edge] - $position)} {
        set edge $index
      }
    }
    set boundary($name) [lindex $bounds $edge]
    set before($name) [expr {$edge - 1}]
    set cells($name) {}
    for {set index 0} {$index < [llength $across] - 1} {incr index} {
      if {[lindex $across $index] < $high && [lindex $across [expr {$index + 1}]] > $low} {
        lappend cells($name) $index
      }
    }
    if {![llength $cells($name)]} {
      miss "$name crosses no gcell"
    }
    set along($name) {}
    foreach layer $layers {
      if {$direction([$layer getName]) eq $along_direction} {
        lappend along($name) [$layer getName]
      }
    }
  }

  # Nets whose guides cross each cut's gcell edge, by layer and gcell
  set crossing {}
  set guide_count 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      incr guide_count
      set layer_name [[$guide getLayer] getName]
      if {![info exists direction($layer_name)]} {
        continue
      }
      set box [$guide getBox]
      foreach cut $cuts {
        lassign $cut name label axis
        if {$axis eq "x"} {
          if {$direction($layer_name) ne "HORIZONTAL"} {
            continue
          }
          set crosses [expr {[$box xMin] < $boundary($name) && [$box xMax] > $boundary($name)}]
          set from [$box yMin]
          set to [$box yMax]
          set across $grid_y
        } else {
          if {$direction($layer_name) ne "VERTICAL"} {
            continue
          }
          set crosses [expr {[$box yMin] < $boundary($name) && [$box yMax] > $boundary($name)}]
          set from [$box xMin]
          set to [$box xMax]
          set across $grid_x
        }
        if {!$crosses} {
          continue
        }
        foreach index $cells($name) {
          if {$from < [lindex $across [expr {$index + 1}]] && $to > [lindex $across $index]} {
            dict set crossing $name $layer_name $index [$net getId] 1
          }
        }
      }
    }
  }
  if {$guide_count == 0} {
    give_up "$odb_file holds no route guides"
  }

  # Wires, usable tracks and overflow per cut and layer
  foreach cut $cuts {
    lassign $cut name label axis
    set overflow($name) 0
    set overflow_cells($name) 0
    foreach layer $layers {
      set layer_name [$layer getName]
      set used($name,$layer_name) 0
      set usable($name,$layer_name) 0
      foreach index $cells($name) {
        if {$axis eq "x"} {
          set grid_points [list [list $before($name) $index] [list [expr {$before($name) + 1}] $index]]
        } else {
          set grid_points [list [list $index $before($name)] [list $index [expr {$before($name) + 1}]]]
        }

        # Overflow in the gcells either side of the line, on every layer
        foreach grid_point $grid_points {
          lassign $grid_point x y
          set excess [expr {[$grid getUsage $layer $x $y] - [$grid getCapacity $layer $x $y]}]
          if {$excess > 0} {
            incr overflow($name) [expr {int($excess)}]
            incr overflow_cells($name)
          }
        }

        if {$layer_name ni $along($name)} {
          continue
        }
        lassign [lindex $grid_points 0] x y
        set tracks [expr {int([$grid getCapacity $layer $x $y])}]
        set usage [expr {int([$grid getUsage $layer $x $y])}]
        set count 0
        if {[dict exists $crossing $name $layer_name $index]} {
          set count [dict size [dict get $crossing $name $layer_name $index]]
        }
        set reduction [expr {$usage - $count}]
        if {$reduction < 0 || $reduction > $tracks} {
          miss "$name $layer_name gcell ($x, $y): $count guide wires against a usage of $usage of $tracks tracks"
        }
        incr used($name,$layer_name) $count
        incr usable($name,$layer_name) [expr {max($tracks - $reduction, 0)}]
      }
    }
    if {$overflow($name) > 0} {
      miss "$name overflows by $overflow($name) in $overflow_cells($name) gcell layer(s)"
    }

    # Use of the layers along the channel, M2 apart
    set by_layer($name) {}
    set shared($name) {}
    set sum_used 0
    set sum_usable 0
    foreach layer_name $along($name) {
      set figure "$used($name,$layer_name)/$usable($name,$layer_name)"
      if {$layer_name in $shared_layers} {
        lappend shared($name) $figure
        continue
      }
      lappend by_layer($name) "$layer_name $figure"
      incr sum_used $used($name,$layer_name)
      incr sum_usable $usable($name,$layer_name)
    }
    if {$sum_usable > 0} {
      set use($name) "[expr {round(100.0 * $sum_used / $sum_usable)}]%"
    } else {
      set use($name) "-"
      miss "$name has no usable track on [join $along($name) {, }]"
    }
    if {![llength $shared($name)]} {
      set shared($name) "-"
    }
  }
}

# ============================================================================
# Table
# ============================================================================

set rule "===  ============================================  ===============  =====  ===================================  ====  =======  ========"
set layout "%-3s  %-44s  %-15s  %5s  %-35s  %4s  %-7s  %8s"
puts "Channel cuts"
puts ""
puts $rule
puts [format $layout Cut Line "Span (um)" Wires "Routed/usable by layer" Use M2 Overflow]
puts $rule
foreach cut $cuts {
  lassign $cut name label axis position low high
  set line "$label, $axis = [format %.2f [expr {$position / $units}]] um"
  set span "[format %.2f [expr {$low / $units}]]-[format %.2f [expr {$high / $units}]]"
  if {$routed} {
    puts [format $layout $name $line $span $wires($name) [join $by_layer($name) {  }] \
      $use($name) [join $shared($name)] $overflow($name)]
  } else {
    puts [format $layout $name $line $span $wires($name) "not read" - - -]
  }
}
puts $rule
puts ""

# ============================================================================
# Verdict
# ============================================================================

if {[llength $misses]} {
  puts "channel_cuts: FAILED, [llength $misses] miss(es)"
  exit 1
}
if {!$routed} {
  puts "channel_cuts: wires only, the global route was not read"
  exit 2
}
puts "channel_cuts: passed, no overflow on [llength $cuts] cuts"
exit 0
