# ============================================================================
# eco3_pre_repair.tcl
# The partitions' clock pins set on the partitions' final views, ahead of
# the third round's hold repair
# ============================================================================

# Sourced by flow/scripts/eco.tcl in the top's third ECO round, after it has
# read the routed SPEF of the second round's final at both corners. The
# round times the top on the partitions' final views (build/views/final):
# the combiner's final comes from its own ECO round, whose buffer at the
# tree's root raised its slow view's clock tree midpoint from 154.4 to
# 179.7 ps (fast view: 95.7 to 110.2 ps), while the top's stages and its
# first two rounds were built on the views of the combiner's base final.
#
# Two edits of the tree ahead of the partition pins, each named in the
# round's arguments (flow/cpe_top/eco3_args):
#  - ECO_PIN_DELAY_REMOVE, pairs of partition and count: that many of the
#    delay cells ahead of the partition's clock buffer are taken out, the
#    one nearest that buffer first. Each BUFx2 RVT takes about 24.7 ps at
#    SS and 12.3 ps at FF, about what the combiner's root buffer added.
#  - ECO_PIN_DELAY_CELL, pairs of partition and master: every delay cell
#    ahead of the partition's clock buffer takes that master. A BUFx2 RVT
#    is twice as fast at FF as at SS, where the spine's wire is not, so a
#    pin behind eight of them stands 34.6 ps before one behind a long
#    spine at FF while they meet at SS; BUFx4 LVT keeps the pin at SS and
#    brings it 17.1 ps later at FF (runs/ninth_pass.rst, section 2).
# The netlist is edited through the timing engine's own commands, so that
# the estimator's parasitics stay in step; the changed nets are legalized
# and routed again with the repair's.

set block [ord::get_db_block]
set ::eco3_delay_master BUFx2_ASAP7_75t_R

namespace eval eco3_pins {
  variable partitions {u_lane0 u_lane1 u_lane2 u_lane3 u_combiner}

  # The delay cells between the spine's tap and a partition's clock buffer,
  # the one nearest the buffer first. A delay cell is a buffer of the tree
  # stage (clock_delay_*) or of an earlier round (eco_clock_delay*) that
  # drives one load.
  proc delay_cells {partition} {
    set block [ord::get_db_block]
    set buffer [$block findInst clkbuf_partition_$partition]
    if {$buffer eq "NULL"} {
      utl::error FLW 801 "eco3: no clock buffer clkbuf_partition_$partition"
    }
    set cells {}
    set inst $buffer
    while {1} {
      set net [[$inst findITerm A] getNet]
      if {$net eq "NULL"} {
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [llength [$net getITerms]] != 2} {
        break
      }
      set name [$driver getName]
      if {![string match clock_delay_* $name] && ![string match eco_clock_delay* $name]} {
        break
      }
      lappend cells $driver
      set inst $driver
    }
    return $cells
  }

  # Late arrival at SS and early arrival at FF of a partition's clock pin,
  # in ps (the session holds both corners; the latest is the slow one and
  # the earliest the fast one)
  proc pin_arrival {partition} {
    set pin [get_pins $partition/clk_core]
    return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }

  proc report {label} {
    variable partitions
    set lines "eco3: partition clock pins, $label (late at SS, early at FF, ps)"
    set late {}
    set early {}
    foreach partition $partitions {
      lassign [pin_arrival $partition] max min
      lappend late $max
      lappend early $min
      set cells [delay_cells $partition]
      set masters {}
      foreach cell $cells {
        dict incr masters [[$cell getMaster] getName]
      }
      append lines [format "\n  %-10s %6.1f %6.1f  delay cells: %s" $partition $max $min $masters]
    }
    append lines [format "\n  spread of the late arrivals %.1f ps" \
      [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]]
    utl::info FLW 802 $lines
  }

  # Takes one delay cell out: its load moves to the net that drives it
  proc remove {cell} {
    set name [$cell getName]
    set in_net [get_nets -of_objects [get_pins $name/A]]
    set out_net [get_nets -of_objects [get_pins $name/Y]]
    set loads {}
    foreach pin [get_pins -of_objects $out_net] {
      if {[get_full_name $pin] ne "$name/Y"} {
        lappend loads $pin
      }
    }
    if {[llength $loads] != 1} {
      utl::error FLW 803 "eco3: $name drives [llength $loads] pins, not one"
    }
    set load [lindex $loads 0]
    disconnect_pin $out_net $load
    disconnect_pin $in_net [get_pins $name/A]
    disconnect_pin $out_net [get_pins $name/Y]
    delete_instance [get_cells $name]
    delete_net $out_net
    connect_pin $in_net $load
    # The load must now hang on the delay cell's input net
    set now [get_nets -of_objects $load]
    if {$now eq "" || [get_full_name $now] ne [get_full_name $in_net]} {
      utl::error FLW 804 "eco3: [get_full_name $load] is not on [get_full_name $in_net] after $name was taken out"
    }
    utl::info FLW 805 "eco3: $name taken out, [get_full_name $load] now on [get_full_name $in_net]"
  }
}

eco3_pins::report "routed, second round's final"

# ----------------------------------------------------------------------------
# Delay cells taken out
# ----------------------------------------------------------------------------

set removed 0
if {[env_var_exists_and_non_empty ECO_PIN_DELAY_REMOVE]} {
  foreach {partition count} $::env(ECO_PIN_DELAY_REMOVE) {
    set cells [eco3_pins::delay_cells $partition]
    if {[llength $cells] < $count} {
      utl::error FLW 806 "eco3: $partition has [llength $cells] delay cells, fewer than $count"
    }
    foreach cell [lrange $cells 0 [expr {$count - 1}]] {
      eco3_pins::remove $cell
      incr removed
    }
  }
}

# ----------------------------------------------------------------------------
# Delay cells of another master
# ----------------------------------------------------------------------------

set swapped 0
if {[env_var_exists_and_non_empty ECO_PIN_DELAY_CELL]} {
  foreach {partition master} $::env(ECO_PIN_DELAY_CELL) {
    set lib_cell [lindex [get_lib_cells */$master] 0]
    if {$lib_cell eq ""} {
      utl::error FLW 807 "eco3: no library cell $master"
    }
    foreach cell [eco3_pins::delay_cells $partition] {
      if {[[$cell getMaster] getName] ne $master} {
        replace_cell [get_cells [$cell getName]] $lib_cell
        incr swapped
      }
    }
  }
}

utl::info FLW 808 "eco3: $removed delay cells taken out, $swapped given another master"
eco3_pins::report "after the edits, placement estimates on the changed nets"

# ----------------------------------------------------------------------------
# Parasitics again
# ----------------------------------------------------------------------------

# The timing engine's edits leave their nets' parasitics marked invalid, and
# the resizer's next command (the hold repair) then stops with EST-0104
# (inconsistent parasitics state), as the first run of this round did. The
# estimate is made again and the routed SPEF read over it, as at the
# round's start (flow/scripts/eco.tcl). The SPEF has no net of a delay
# cell taken out, and names the net that now drives the load with its
# pins from before; those nets are a few um long, and the round routes
# them again.
if {$removed + $swapped > 0} {
  if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) eq "placement"} {
    estimate_parasitics -placement
  } else {
    estimate_parasitics -global_routing
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_base.spef
  }
  eco3_pins::report "after the edits, the routed SPEF read again"
}
