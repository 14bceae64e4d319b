# ============================================================================
# floorplan.tcl
# cpe_top partitions, channel blockages and pins
# ============================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ============================================================================
# Plan
# ============================================================================

set lane_lef     [lindex [lsearch -all -inline $::env(ADDITIONAL_LEFS) */cpe_lane.lef] 0]
set combiner_lef [lindex [lsearch -all -inline $::env(ADDITIONAL_LEFS) */cpe_combiner.lef] 0]
set plan [exec python3 $::env(TOP_SCRIPTS)/derive_plan.py tcl $lane_lef $combiner_lef]
puts "Plan: $plan"

set width   [dict get $plan width]
set height  [dict get $plan height]
set notch_x [dict get $plan notch_x]
set notch_y [dict get $plan notch_y]

# ============================================================================
# Partitions
# ============================================================================

set planned [dict keys [dict get $plan places]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $planned [$inst getName]] < 0} {
    utl::error FLW 701 "[$inst getName] ([[$inst getMaster] getName]) has no place in the plan"
  }
}

dict for {name place} [dict get $plan places] {
  lassign $place x y orient
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    utl::error FLW 702 "the plan places $name, which the netlist does not hold"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set box [$inst getBBox]
  puts [format "Placed %-10s %-12s %s at (%.3f, %.3f) to (%.3f, %.3f)" $name \
    [[$inst getMaster] getName] [$inst getOrient] \
    [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
    [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}

# ============================================================================
# Notch and margins
# ============================================================================

# The global placer spreads cells over the outline's bounding box, so the
# notch is closed to cells on the polygonal outline too. On the rectangular
# one it is closed to signal routing and the grid as well.
set notch [list [expr {round($notch_x * $units)}] [expr {round($notch_y * $units)}] \
  [expr {round($width * $units)}] [expr {round($height * $units)}]]
odb::dbBlockage_create $block {*}$notch
if {$::env(TOP_OUTLINE) eq "rectangle"} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      odb::dbObstruction_create $block $layer {*}$notch
    }
  }

  # Rows reaching into the notch are cut back to its edge, so that no tap
  # or end cap lands in it
  lassign $notch notch_left notch_bottom
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $notch_bottom || [$box xMax] <= $notch_left} {
      continue
    }
    set site [$row getSite]
    set sites [expr {($notch_left - [$box xMin]) / [$site getWidth]}]
    lassign [$row getOrigin] row_x row_y
    set row_name [$row getName]
    set row_orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create $block $row_name $site $row_x $row_y $row_orient HORIZONTAL $sites [$site getWidth]
    }
  }
}

# Rows in the sliver east of u_lane3 hold little more than their end caps,
# and cells placed there cannot be legalized
set core [$block getCoreArea]
set east_edge 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set east_edge [expr {max($east_edge, [[$inst getBBox] xMax])}]
  }
}
if {[$core xMax] - $east_edge < 5 * $units} {
  odb::dbBlockage_create $block $east_edge [$core yMin] [$core xMax] [expr {round($notch_y * $units)}]
}

# ============================================================================
# Channels
# ============================================================================

# Global placement holds the channels to half density, so the wires that
# cross a channel keep their tracks. The limits are lifted again before
# legalization (channels_release.tcl).
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach first $boxes {
  foreach second $boxes {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    set overlap_y [expr {min($ay1, $by1) > max($ay0, $by0)}]
    set overlap_x [expr {min($ax1, $bx1) > max($ax0, $bx0)}]
    if {$overlap_y && $bx0 > $ax1 && $bx0 - $ax1 < 13 * $units} {
      set channel [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
    } elseif {$overlap_x && $by0 > $ay1 && $by0 - $ay1 < 13 * $units} {
      set channel [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
    } else {
      continue
    }
    set blockage [odb::dbBlockage_create $block {*}$channel]
    $blockage setMaxDensity 50
  }
}

# East of the combiner the row channel has u_lane3 below it and the open
# egress area above it, so the rule above leaves it free. u_lane2's and
# u_lane3's links run west along it to the combiner's inputs. At six queue
# entries a lane (commit a2566aa) u_lane3's queue was placed in it, and the
# first global route overflowed in 153 gcells (99 of them between x = 200
# and 270 um, on the links' wires, the queue's entry clocks and its staged
# entry). The band is held to half density too; with it the queue moved
# north into the egress area and the first global route had no overflow.
set combiner [[$block findInst u_combiner] getBBox]
set lane3 [[$block findInst u_lane3] getBBox]
set blockage [odb::dbBlockage_create $block [$combiner xMax] [$lane3 yMax] \
  [[$block getCoreArea] xMax] [$combiner yMin]]
$blockage setMaxDensity 50

# Under the combiner, from u_lane2's link pins east, the row channel carries
# u_lane2's links and u_lane3's, which run west to the combiner. With the
# band above full, u_lane3's queue settled there instead (run 95c90d4), and
# both global routes overflowed in 67 to 70 gcells between x = 220 and 240
# um. That part of the channel is held to a fifth.
set lane2 [$block findInst u_lane2]
set lane2_box [$lane2 getBBox]
set link_east [$lane2_box xMax]
foreach iterm [$lane2 getITerms] {
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {$found && $y > [$lane2_box yMax] - $units} {
    set link_east [expr {min($link_east, $x)}]
  }
}
set split 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage getMaxDensity] == 50 && [$box yMin] == [$lane2_box yMax] &&
      [$box yMax] == [$combiner yMin] && [$box xMin] < $link_east} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    odb::dbBlockage_destroy $blockage
    [odb::dbBlockage_create $block $x0 $y0 $link_east $y1] setMaxDensity 50
    [odb::dbBlockage_create $block $link_east $y0 $x1 $y1] setMaxDensity 20
    set split 1
    break
  }
}
if {!$split} {
  utl::error FLW 733 "floorplan: no row channel under u_combiner from x = [expr {$link_east / double($units)}] um"
}

# The first full run's global route overflowed in 36 gcells at the row
# channel's mouth on the strip, where lane queue flops that had spread into
# the channel met the strip's cells. West of the lanes' link pins the row
# channel carries only the links and is closed to cells.
set lower [[$block findInst u_lane1] getBBox]
set upper [[$block findInst u_lane0] getBBox]
set link_west [$lower xMax]
foreach name {u_lane0 u_lane1} {
  set lane [$block findInst $name]
  foreach iterm [$lane getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found && $y > [$lower yMax] - $units && $y < [$upper yMin] + $units} {
      set link_west [expr {min($link_west, $x)}]
    }
  }
}
set mouth_west [$lower xMin]
set mouth_east [expr {$link_west - 2 * $units}]

# The rows are cut there, since taps placed under a blockage fail the
# placement check
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [$upper yMin] || [$box yMax] <= [$lower yMax] ||
      [$box xMin] >= $mouth_west || [$box xMax] <= $mouth_east} {
    continue
  }
  set site       [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] row_x row_y
  set row_name   [$row getName]
  set row_orient [$row getOrient]
  set row_end    [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($mouth_west - $row_x) / $site_width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block $row_name $site $row_x $row_y $row_orient HORIZONTAL $west_sites $site_width
  }
  set east_x [expr {$row_x + (($mouth_east - $row_x + $site_width - 1) / $site_width) * $site_width}]
  set east_sites [expr {($row_end - $east_x) / $site_width}]
  if {$east_sites > 0} {
    odb::dbRow_create $block "${row_name}_east" $site $east_x $row_y $row_orient HORIZONTAL $east_sites $site_width
  }
}
utl::info FLW 706 [format "Row channel closed to cells from x = %.2f to %.2f um" \
  [expr {$mouth_west / double($units)}] [expr {$mouth_east / double($units)}]]

# ============================================================================
# Pins
# ============================================================================

source $::env(TOP_SCRIPTS)/pins.tcl
