# ============================================================================
# cts_pre.tcl
# Top clock spine, regional roots and clock gate copies
# ============================================================================

# The platform models clock wires at 51 ohm/um, and the tree runs on M5
set_wire_rc -clock -layer M5

# Hooks are sourced inside a procedure, so what the procedures below share
# is global
set ::block [ord::get_db_block]
set ::dbu   [$::block getDbUnitsPerMicron]
set block   $::block
set dbu     $::dbu
set tree_cell [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]

# Over a partition the top has only M7, which runs north and south, so a
# clock net that the tree builder draws across a partition from east to
# west is routed round it. After global routing the first trees read 450
# to 1,200 ps at the flops against 410 ps estimated. The top's clock is
# therefore a spine of buffers along the row channel, each region between
# the partitions gets a root of its own, joined to the spine in a straight
# line, and the tree builder works only inside the regions.

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

source $::env(TOP_SCRIPTS)/regions.tcl
set ::regions [top_regions::boxes $block]
foreach name {u_lane0 u_lane1 u_lane2 u_lane3 u_combiner} {
  set box [[$block findInst $name] getBBox]
  set part($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign $part(u_lane0) l0x0 l0y0 l0x1 l0y1
lassign $part(u_lane1) l1x0 l1y0 l1x1 l1y1

proc region_of {x y} {
  return [top_regions::nearest $::regions $x $y]
}

proc clamp_into {name x y} {
  lassign [dict get $::regions $name] x0 y0 x1 y1
  set margin [expr {2 * $::dbu}]
  set x [expr {max($x0 + $margin, min($x1 - $margin, $x))}]
  set y [expr {max($y0 + $margin, min($y1 - $margin, $y))}]
  return [list $x $y]
}

proc new_buffer {master name x y input output} {
  set buffer [odb::dbInst_create $::block $master $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

proc new_clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------

# The partitions' pins are taken off the net here and hung on the spine
set root_net [[$block findBTerm clk_core] getNet]

# Placement may have buffered the port's long wire: the root is the net
# after such a buffer
while {1} {
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    break
  }
  set root_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}

set ::partition_clock_pins {}
foreach name {u_lane0 u_lane1 u_lane2 u_lane3 u_combiner} {
  set iterm [[$block findInst $name] findITerm clk_core]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  lappend ::partition_clock_pins [list $name [[$iterm getNet] getName]]
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# Clock gate copies
# ----------------------------------------------------------------------------

# The flops behind one lane queue entry's gate spread over several regions.
# Each region that holds some of them gets its own copy of the gate, on the
# same enable and test enable, beside those flops.
set copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  if {[[$gate findITerm CLK] getNet] ne $root_net} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set groups {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      dict lappend groups [region_of $x $y] [list $iterm $x $y]
    }
  }
  set largest ""
  dict for {name members} $groups {
    if {$largest eq "" || [llength $members] > [llength [dict get $groups $largest]]} {
      set largest $name
    }
  }
  dict for {name members} $groups {
    set sx 0
    set sy 0
    foreach member $members {
      set sx [expr {$sx + [lindex $member 1]}]
      set sy [expr {$sy + [lindex $member 2]}]
    }
    lassign [clamp_into $name [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]] x y
    if {$name eq $largest} {
      $gate setLocation [expr {int($x)}] [expr {int($y)}]
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_${name}"]
    $copy setLocation [expr {int($x)}] [expr {int($y)}]
    $copy setPlacementStatus PLACED
    foreach pin {ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm CLK] connect $root_net
    set net [new_clock_net "[$gated_net getName]_${name}"]
    [$copy findITerm GCLK] connect $net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    incr copies
  }
}
utl::info FLW 962 "cts_pre: $copies clock gate copies"

# A copy hangs on its gate's enable net as it stands, so the enable's
# driver, sized for one gate, reached copies up to 250 um away: at six
# queue entries a lane the enables read up to 1.4 ns of slew and set the
# tree stage's worst setup (-239 ps after its repair). The new loads are
# repaired here, before the tree is built.
estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
# Regional roots
# ----------------------------------------------------------------------------

# Every sink on the root net joins its region's root, a buffer at the
# centroid of the region's sinks
set sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend sinks [region_of $x $y] [list $iterm $x $y]
  }
}
set ::region_roots {}
set ::clock_nets {}
dict for {name members} $sinks {
  set sx 0
  set sy 0
  foreach member $members {
    set sx [expr {$sx + [lindex $member 1]}]
    set sy [expr {$sy + [lindex $member 2]}]
  }
  lassign [clamp_into $name [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]] x y
  set net [new_clock_net "clknet_region_${name}"]
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $net
  }
  dict set ::region_roots $name [list $x $y $net]
  lappend ::clock_nets [$net getName]
}

# ----------------------------------------------------------------------------
# Spine
# ----------------------------------------------------------------------------

# One spine buffer on the row channel's mid-line for each column of roots
# and partition pins, merged within 30 um, chained from the clock port
set spine_y [expr {($l1y1 + $l0y0) / 2}]
set columns {}
dict for {name root} $::region_roots {
  lappend columns [lindex $root 0]
}
foreach entry $::partition_clock_pins {
  lassign [[[$block findInst [lindex $entry 0]] findITerm clk_core] getAvgXY] found x y
  lappend columns $x
}
set spine_x {}
foreach x [lsort -integer $columns] {
  if {[llength $spine_x] && $x - [lindex $spine_x end] < 30 * $dbu} {
    continue
  }
  lappend spine_x $x
}

# Each spine buffer drives the next one and a tap buffer of its own beside
# it, and the tap drives the regional roots and partition buffers of its
# column. In run 8 the spine's second net also carried the roots north and
# south of it (72 fF in all), and the third spine buffer's input read 229 ps
# of slew and 76.6 ps of wire delay at FF: the regions behind it were late
# at FF against those behind delay buffers, whose delay shrinks at FF while
# a wire's does not (hold -54.8 ps, run 8's final report).
#
# Run 14's spine buffer and its tap stood side by side at the west end of
# the channel's rows, where the row channel's closed mouth cuts the rails,
# and read the block's worst drop there (VDD 2.209% against 2.2% at
# clkbuf_spine_1). Each spine buffer therefore stands at least 10 um inside
# its row, or in the middle of a shorter row, and its tap 5 um east of it,
# so that their current is fed from both sides of the rails.
proc inside_rows {x y} {
  set best ""
  set best_distance 0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    set length [expr {[$box xMax] - [$box xMin] - 5 * $::dbu}]
    if {$length < 2 * $::dbu} {
      continue
    }
    set margin [expr {min(10 * $::dbu, $length / 2)}]
    set x0 [expr {[$box xMin] + $margin}]
    set x1 [expr {[$box xMin] + $length - $margin}]
    set inside [expr {max($x0, min($x1, $x))}]
    set distance [expr {abs($inside - $x)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inside
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    return $x
  }
  return $best
}

set input $root_net
set ::spine {}
set index 0
foreach x $spine_x {
  set x [inside_rows $x $spine_y]
  set net [new_clock_net "clknet_spine_${index}"]
  new_buffer $tree_cell "clkbuf_spine_${index}" $x $spine_y $input $net
  set tap [new_clock_net "clknet_spine_tap_${index}"]
  new_buffer $tree_cell "clkbuf_spine_tap_${index}" [expr {$x + 5 * $dbu}] $spine_y $net $tap
  lappend ::spine [list $x $tap]
  set input $net
  incr index
}

proc spine_net_near {x} {
  set best ""
  set best_distance 0
  foreach node $::spine {
    set distance [expr {abs([lindex $node 0] - $x)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [lindex $node 1]
      set best_distance $distance
    }
  }
  return $best
}

# The regions north and south of the partitions cannot be joined to the
# spine in a straight line: the top's global route takes no wire over a
# partition. In run 15 the spine tap that fed the roots of south_w and
# north_0 reached them round u_lane1 and u_lane0 through the strip, 418 um
# of M4 and M5 on one net (76 fF), and its far ends read 124 ps of wire
# delay and 372 ps of slew at FF. The south_w flops came 155 ps after the
# strip's at FF (hold -46.1 ps) and south_c's late at SS (setup -48.4 ps).
# Each such root is therefore fed along the channels: from the spine to the
# column channel that makes the shortest path, along it, and along the
# south channel or the north margin to the root, with a buffer at each
# corner and at most 60 um apart.
set ::path_buffers 0
proc channel_leg {x0 y0 x1 y1 input name} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$length < 2 * $::dbu} {
    return $input
  }
  set steps [expr {max(1, int(ceil($length / (60.0 * $::dbu))))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
    set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
    set net [new_clock_net "clknet_path_${name}_${::path_buffers}"]
    new_buffer $::tree_cell "clkbuf_path_${name}_${::path_buffers}" $x $y $input $net
    set input $net
    incr ::path_buffers
  }
  return $input
}

set ::tree_cell $tree_cell
set kx0 [[$block getCoreArea] xMin]
lassign $part(u_lane2) l2x0 l2y0 l2x1 l2y1
lassign $part(u_lane3) l3x0 l3y0 l3x1 l3y1
set combiner_box [[$block findInst u_combiner] getBBox]
set cx0 [$combiner_box xMin]
set cx1 [$combiner_box xMax]
set south_columns [list [expr {($kx0 + $l1x0) / 2}] [expr {($l1x1 + $l2x0) / 2}] \
                        [expr {($l2x1 + $l3x0) / 2}]]
set north_columns [list [expr {($kx0 + $l0x0) / 2}] [expr {($l0x1 + $cx0) / 2}] \
                        [expr {$cx1 + 5 * $dbu}]]
dict for {name root} $::region_roots {
  lassign $root x y net
  if {$y < $l1y0} {
    set columns $south_columns
  } elseif {$y > $l0y1 || ($y > $l0y0 && $x > $cx0 && $x < $cx1)} {
    set columns $north_columns
  } else {
    new_buffer $tree_cell "clkbuf_region_${name}" $x $y [spine_net_near $x] $net
    continue
  }
  set best ""
  foreach column $columns {
    lassign [lindex [lsort -command {apply {{a b} {expr {[lindex $a 1] < [lindex $b 1] ? -1 : 1}}}} \
      [lmap node $::spine {list $node [expr {abs([lindex $node 0] - $column)}]}]] 0] nearest
    set cost [expr {abs([lindex $nearest 0] - $column) + abs($column - $x)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $column $nearest]
    }
  }
  lassign $best cost column nearest
  lassign $nearest spine_x tap
  set input [channel_leg $spine_x $spine_y $column $spine_y $tap $name]
  set input [channel_leg $column $spine_y $column $y $input $name]
  set input [channel_leg $column $y $x $y $input $name]
  new_buffer $tree_cell "clkbuf_region_${name}" $x $y $input $net
  utl::info FLW 965 [format "cts_pre: region %s fed along the channel at x = %.1f um" \
    $name [expr {$column / double($dbu)}]]
}
utl::info FLW 966 "cts_pre: $::path_buffers buffers on the channel paths to the regions"

# Partition pins on a buffer of their own beside the pin, outside the halo
foreach entry $::partition_clock_pins {
  set inst  [$block findInst [lindex $entry 0]]
  set iterm [$inst findITerm clk_core]
  lassign [$iterm getAvgXY] found x y
  set box [$inst getBBox]
  if {$y - [$box yMin] < [$box yMax] - $y} {
    set y [expr {[$box yMin] - 3 * $dbu}]
  } else {
    set y [expr {[$box yMax] + 2 * $dbu}]
  }
  set net [new_clock_net "clknet_partition_[$inst getName]"]
  new_buffer $tree_cell "clkbuf_partition_[$inst getName]" $x $y [spine_net_near $x] $net
  $iterm connect $net
}
global_connect
utl::info FLW 963 "cts_pre: [llength $::spine] spine buffers with a tap each, [dict size $::region_roots] regional roots"

# ----------------------------------------------------------------------------
# Nets for the tree builder
# ----------------------------------------------------------------------------

# The tree builder is given the regional nets and every gated net, so that
# the spine is left as placed
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]]} {
    lappend ::clock_nets [[[$gate findITerm GCLK] getNet] getName]
  }
}
set reg_net [[$block findBTerm clk_reg] getNet]
lappend ::clock_nets [$reg_net getName]
# The tree builder's double spacing on its upper nets took them off the row
# channel: in run 6 the net from the row_w root to its eight leaf drivers,
# 20 um apart under u_lane0's link pins, was routed round u_lane0 (about
# 400 um) and read 814 ps of slew at the leaf drivers. The top's clock nets
# therefore take the default rule, as the signal wires beside them do.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -apply_ndr none -clk_nets {[join $::clock_nets { }]}"
utl::info FLW 964 "cts_pre: [llength $::clock_nets] nets for the tree builder"
