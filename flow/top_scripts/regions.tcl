# ============================================================================
# regions.tcl
# The top's cell regions: rectangles between the partitions
# ============================================================================

# The clock tree (cts_pre.tcl) gives each region a root of its own, and the
# scan chains (scan.tcl) run through the regions one after another.

namespace eval top_regions {
  # Each region is a rectangle that no partition crosses, in database units
  proc boxes {block} {
    foreach name {u_lane0 u_lane1 u_lane2 u_lane3 u_combiner} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 730 "top_regions: no partition $name"
      }
      set box [$inst getBBox]
      set part($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $part(u_lane0)    l0x0 l0y0 l0x1 l0y1
    lassign $part(u_lane1)    l1x0 l1y0 l1x1 l1y1
    lassign $part(u_lane2)    l2x0 l2y0 l2x1 l2y1
    lassign $part(u_lane3)    l3x0 l3y0 l3x1 l3y1
    lassign $part(u_combiner) cx0  cy0  cx1  cy1
    set core [$block getCoreArea]
    set kx0 [$core xMin]
    set ky0 [$core yMin]
    set kx1 [$core xMax]
    set ky1 [$core yMax]
    return [dict create \
      strip   [list $kx0  $ky0  $l1x0 $ky1 ] \
      south_w [list $l1x0 $ky0  $l2x0 $l1y0] \
      south_c [list $l2x0 $ky0  $l3x0 $l1y0] \
      south_e [list $l3x0 $ky0  $kx1  $l1y0] \
      col_l1  [list $l1x1 $l1y0 $l2x0 $l1y1] \
      col_l2  [list $l2x1 $l2y0 $l3x0 $l2y1] \
      east    [list $l3x1 $l3y0 $kx1  $l3y1] \
      row_w   [list $l1x0 $l1y1 $cx0  $l0y0] \
      row_c   [list $cx0  $l1y1 $l3x0 $cy0 ] \
      row_e   [list $l3x0 $l1y1 $kx1  $cy0 ] \
      col_u   [list $l0x1 $l0y0 $cx0  $ky1 ] \
      north_0 [list $l0x0 $l0y1 $l0x1 $ky1 ] \
      north_c [list $cx0  $cy1  $cx1  $ky1 ] \
      egress  [list $cx1  $cy0  $kx1  $ky1 ]]
  }

  # The region nearest a point, inside it where the point lies in one
  proc nearest {regions x y} {
    set best ""
    set best_distance 0
    dict for {name box} $regions {
      lassign $box x0 y0 x1 y1
      set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
      set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
      set distance [expr {$dx + $dy}]
      if {$best eq "" || $distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
    return $best
  }
}
