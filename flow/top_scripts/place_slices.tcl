# ============================================================================
# place_slices.tcl
# Moves the record slice beside the combiner's group pins
# ============================================================================

# The record slice (u_records) registers the parser's group records for the
# combiner. Global placement draws it half into the strip, beside the
# parser, and half into the column channel beside the combiner's group pins,
# because its inputs and outputs pull alike. Its critical path is the other
# way: grp_ready comes out of the combiner late and enables each of its
# flops. At six queue entries a lane the routed top read -108.8 ps from
# u_combiner/grp_ready into the slice's flops in the strip, with 700 ps of
# wire on the path. The slice's cells are therefore moved here, after
# global placement, into the column channel at the group pins, where the
# detailed placer legalizes them; the parser's record fields and valid,
# from its registers, then make the crossing instead.

namespace eval top_slices {
  # Levels of gates ahead of the slice's flops that are taken with them.
  # At 4 the enable logic that takes grp_ready and the parser's state stayed
  # in the strip (a trial placement, 460 gates); 8 took 465, as 12 did.
  variable depth 8

  proc move_beside_pins {block prefix partition pin_pattern} {
    set dbu [$block getDbUnitsPerMicron]
    set inst [$block findInst $partition]
    if {$inst eq "NULL"} {
      utl::error FLW 740 "place_slices: no partition $partition"
    }
    # The pins' mean position on the partition's edge
    set sum_y 0
    set pins 0
    set edge_x ""
    foreach iterm [$inst getITerms] {
      if {![string match $pin_pattern [[$iterm getMTerm] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        continue
      }
      set sum_y [expr {$sum_y + $y}]
      set edge_x $x
      incr pins
    }
    if {!$pins} {
      utl::error FLW 741 "place_slices: no pins $pin_pattern on $partition"
    }
    set pin_y [expr {$sum_y / $pins}]
    set box [$inst getBBox]
    # West of a pin on the partition's west edge, east of one on its east
    # edge
    set west [expr {abs($edge_x - [$box xMin]) < abs($edge_x - [$box xMax])}]

    # The slice's flops, and the gates whose outputs reach only cells
    # already taken: the flops' data and enable logic keep no name of the
    # slice in the flat netlist
    set taken {}
    foreach cell [$block getInsts] {
      if {[string match "${prefix}*" [$cell getName]] && ![[$cell getMaster] isBlock]} {
        dict set taken [$cell getName] 0
      }
    }
    if {![dict size $taken]} {
      utl::error FLW 742 "place_slices: no cells under $prefix"
    }
    set flops [dict size $taken]
    for {set level 1} {$level <= $::top_slices::depth} {incr level} {
      set found {}
      foreach cell [$block getInsts] {
        if {[dict exists $taken [$cell getName]] || [[$cell getMaster] isBlock]
            || [$cell isFixed]} {
          continue
        }
        set outputs 0
        set exclusive 1
        foreach iterm [$cell getITerms] {
          if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
          }
          incr outputs
          set net [$iterm getNet]
          if {[llength [$net getBTerms]]} {
            set exclusive 0
            break
          }
          foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![dict exists $taken [[$load getInst] getName]]} {
              set exclusive 0
              break
            }
          }
          if {!$exclusive} {
            break
          }
        }
        if {$outputs && $exclusive} {
          lappend found $cell
        }
      }
      foreach cell $found {
        dict set taken [$cell getName] $level
      }
    }

    # The flops in a block of columns 1.6 um apart (a scan flop is 1.35 um
    # wide) and rows 0.81 um apart (three rows), from 3 um off the
    # partition's edge outwards, centred on the pins; each gate at the mean
    # of the cells that it drives, level by level. That holds the slice
    # near half density. Run 99a05a2's block of five columns 1.2 um apart
    # and rows 0.54 um apart put about 200 cells into each 10 x 4 um of the
    # column channel there, against about 35 elsewhere, and the incremental
    # global route after the stage's hold repair had not ended after 45
    # minutes in FastRoute's maze routing of congestion nets.
    set columns 4
    set rows [expr {int(ceil($flops / double($columns)))}]
    set y0 [expr {$pin_y - $rows * 0.81 * $dbu / 2}]
    set index 0
    foreach name [lsort [dict keys [dict filter $taken value 0]]] {
      set cell [$block findInst $name]
      set column [expr {$index % $columns}]
      set row [expr {$index / $columns}]
      set offset [expr {(3.0 + 1.6 * $column) * $dbu}]
      set x [expr {$west ? [$box xMin] - $offset : [$box xMax] + $offset}]
      set y [expr {$y0 + $row * 0.81 * $dbu}]
      $cell setLocation [expr {int($x)}] [expr {int($y)}]
      incr index
    }
    for {set level 1} {$level <= $::top_slices::depth} {incr level} {
      foreach name [dict keys [dict filter $taken value $level]] {
        set cell [$block findInst $name]
        set sx 0.0
        set sy 0.0
        set n 0
        foreach iterm [$cell getITerms] {
          if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
          }
          foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
              lassign [[$load getInst] getLocation] lx ly
              set sx [expr {$sx + $lx}]
              set sy [expr {$sy + $ly}]
              incr n
            }
          }
        }
        $cell setLocation [expr {int($sx / $n)}] [expr {int($sy / $n)}]
      }
    }
    set cells [dict keys $taken]
    utl::info FLW 743 [format "place_slices: %d flops of %s and %d gates moved beside %s's %s pins at y = %.1f um" \
      $flops $prefix [expr {[llength $cells] - $flops}] $partition $pin_pattern [expr {$pin_y / double($dbu)}]]
  }
}

top_slices::move_beside_pins [ord::get_db_block] u_records. u_combiner grp_*
