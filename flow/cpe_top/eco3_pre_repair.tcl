# ============================================================================
# eco3_pre_repair.tcl
# The partitions' clock pins set on the partitions' final views, and two
# netlist edits, ahead of the third round's hold repair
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
# A third edit sets the masters of the buffers behind named input ports
# (ECO_PORT_CELL_MAP): LVT in place of RVT takes less of a path's delay at
# SS for what it keeps at FF (BUFx4 LVT in place of a BUFx2 RVT hold buffer
# keeps its delay at SS and adds about 1 ps at FF), which widens the
# port's window between setup at SS and hold at FF (runs/release_1_2.rst,
# section 7.8).
#
# A fourth sets the masters of named cells (ECO_CELL_MASTER), a threshold
# voltage swap in place, for a path that the round's hold repair does not
# touch and that no earlier round's setup repair closed. A clock gate whose
# clock pin is on no net takes the clock of the nearest gate, and the step
# ends by requiring a net on every clock pin of a gate or flop.
#
# Two edits of the netlist follow (runs/release_1_2.rst, section 7.7):
#  - Buffers whose input has no driver go, with the buffers behind them.
#    The tree stage's restitch of the scan chains
#    (flow/top_scripts/cts_scan.tcl) removes the old link buffers with
#    their output nets, and leaves the repair buffers that placement put on
#    those nets: wire9546 and wire9545 in run 5b4da55, which failed the
#    sign-off's structure check.
#  - Hold buffers beyond the need: on each path under ECO_TRIM_SETUP_TARGET
#    of setup slack, the resizer's hold buffers (hold*) are taken out one at
#    a time from the path's start, each while the worst hold slack through
#    it, less its early delay, stays at HOLD_SLACK_MARGIN plus
#    ECO_TRIM_HOLD_ALLOWANCE or more, until the path reaches the target.
#    The tree stage's hold repair gave the ingress ports' paths seven or
#    eight buffers each; on the second round's final they kept 100 to 130
#    ps of hold slack at the fast corner and missed setup at SS by up to
#    8.9 ps in sign-off.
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

# ECO_PIN_DELAY_CELLS, triples of partition, count and master: that many of
# the delay cells ahead of the partition's clock buffer, the one nearest
# that buffer first, take the master
if {[env_var_exists_and_non_empty ECO_PIN_DELAY_CELLS]} {
  foreach {partition count master} $::env(ECO_PIN_DELAY_CELLS) {
    set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$lib_cell eq ""} {
      utl::error FLW 807 "eco3: no library cell $master"
    }
    set cells [eco3_pins::delay_cells $partition]
    if {[llength $cells] < $count} {
      utl::error FLW 806 "eco3: $partition has [llength $cells] delay cells, fewer than $count"
    }
    foreach cell [lrange $cells 0 [expr {$count - 1}]] {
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
# Buffers behind an input port of another master
# ----------------------------------------------------------------------------

# ECO_PORT_CELL_MAP, an input port followed by pairs FROM:TO of masters:
# each buffer on the buffer chain from the port whose master is FROM takes
# TO. Several ports each start a group of their own.
set port_swapped 0
if {[env_var_exists_and_non_empty ECO_PORT_CELL_MAP]} {
  set groups {}
  foreach word $::env(ECO_PORT_CELL_MAP) {
    if {[string first : $word] < 0} {
      lappend groups [list $word {}]
    } elseif {![llength $groups]} {
      utl::error FLW 823 "eco3: ECO_PORT_CELL_MAP starts with $word, not with a port"
    } else {
      lassign [split $word :] from to
      if {[lindex [get_lib_cells -quiet */$to] 0] eq ""} {
        utl::error FLW 824 "eco3: no library cell $to"
      }
      lset groups end 1 [concat [lindex $groups end 1] [list $from $to]]
    }
  }
  foreach group $groups {
    lassign $group port map
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 826 "eco3: no port $port with a net"
    }
    set nets [list [get_nets [[$bterm getNet] getName]]]
    set found 0
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        set inst [$pin instance]
        set master [get_property $inst ref_name]
        if {![regexp {^BUF} $master]} {
          continue
        }
        set name [get_full_name $inst]
        incr found
        if {[dict exists $map $master]} {
          set to [dict get $map $master]
          replace_cell $inst [lindex [get_lib_cells */$to] 0]
          incr port_swapped
          utl::info FLW 825 "eco3: $name after $port, $master, takes $to"
        }
        lappend nets [get_nets -of_objects [get_pins $name/Y]]
      }
    }
    if {!$found} {
      utl::error FLW 827 "eco3: no buffer after the port $port"
    }
  }
}

# ----------------------------------------------------------------------------
# Named cells of another master
# ----------------------------------------------------------------------------

# ECO_CELL_MASTER, pairs of instance and master: each instance takes that
# master, which must have the same footprint (a threshold voltage swap), so
# that the placement and the routes stay as they are.
set named_swapped 0
if {[env_var_exists_and_non_empty ECO_CELL_MASTER]} {
  foreach {name master} $::env(ECO_CELL_MASTER) {
    # The database escapes the brackets of names that are not bus bits
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 828 "eco3: no instance $name"
    }
    set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$lib_cell eq ""} {
      utl::error FLW 829 "eco3: no library cell $master"
    }
    set old [$inst getMaster]
    set new [[ord::get_db] findMaster $master]
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
      utl::error FLW 830 "eco3: $master does not have the footprint of [$old getName] ($name)"
    }
    if {[$old getName] ne $master} {
      replace_cell [get_cells [$inst getName]] $lib_cell
      if {[[$inst getMaster] getName] ne $master} {
        utl::error FLW 832 "eco3: $name did not take $master"
      }
      incr named_swapped
      utl::info FLW 831 "eco3: $name, [$old getName], takes $master"
    }
  }
}

# ----------------------------------------------------------------------------
# Buffer detours ahead of partition inputs
# ----------------------------------------------------------------------------

# ECO_DETOUR_PINS, partition input pins: the buffers of one load each that
# lead to the cell driving the pin are taken out, that cell takes the net
# ahead of them, and it moves beside the pin (the round's legalization puts
# it on a site). In run e9649d9, u_records.out_valid, 7 um west of
# u_combiner's grp_valid pin, reached it through four repair buffers
# 118 um west and back (wire9902, wire14090, wire14089, wire9901) and an
# inverter at x = 20 um that drove 118 um of wire: 702 ps of slew at the
# pin. Sign-off on the views read +79.6 ps of setup at SS there; flat
# timing, where the combiner's input buffer sees that slew, read -25.2 ps.
set detours 0
set detour_nets {}
if {[env_var_exists_and_non_empty ECO_DETOUR_PINS]} {
  set units [$block getDbUnitsPerMicron]
  foreach name $::env(ECO_DETOUR_PINS) {
    lassign [split $name /] partition port
    set part [$block findInst $partition]
    if {$part eq "NULL" || [$part findITerm $port] eq "NULL" || [[$part findITerm $port] getNet] eq "NULL"} {
      utl::error FLW 836 "eco3: no partition pin $name on a net"
    }
    set pin_net [[$part findITerm $port] getNet]
    set driver NULL
    set loads 0
    foreach iterm [$pin_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "NULL" || $loads != 1 || [llength [$pin_net getBTerms]]} {
      utl::error FLW 837 "eco3: $name is not the one load of a cell's output"
    }
    # Buffers of one load each behind the driver, nearest first
    set chain {}
    set inst $driver
    while {1} {
      set inputs [lmap iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else { continue }
      }]
      if {[llength $inputs] != 1} {
        break
      }
      set in_net [[lindex $inputs 0] getNet]
      set source NULL
      set count 0
      foreach iterm [$in_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set source [$iterm getInst]
        } else {
          incr count
        }
      }
      if {$source eq "NULL" || $count != 1 || [llength [$in_net getBTerms]]
          || ![string match BUF* [[$source getMaster] getName]]} {
        break
      }
      lappend chain $source
      set inst $source
    }
    if {![llength $chain]} {
      utl::error FLW 838 "eco3: no buffer of one load ahead of [$driver getName], which drives $name"
    }
    set head [get_full_name [get_nets -of_objects [get_pins [[lindex $chain end] getName]/A]]]
    set driver_name [$driver getName]
    set input_pin [lindex [lmap iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else { continue }
    }] 0]
    set input_name "$driver_name/[[$input_pin getMTerm] getName]"
    set old_net [get_nets -of_objects [get_pins $input_name]]
    disconnect_pin $old_net [get_pins $input_name]
    set removed_names {}
    foreach buffer $chain {
      set buffer_name [$buffer getName]
      set out_net [get_nets -of_objects [get_pins $buffer_name/Y]]
      set in_net [get_nets -of_objects [get_pins $buffer_name/A]]
      disconnect_pin $in_net [get_pins $buffer_name/A]
      disconnect_pin $out_net [get_pins $buffer_name/Y]
      delete_instance [get_cells $buffer_name]
      if {![llength [get_pins -quiet -of_objects $out_net]]} {
        delete_net $out_net
      }
      lappend removed_names $buffer_name
    }
    if {![connect_pin [get_nets $head] [get_pins $input_name]]} {
      utl::error FLW 839 "eco3: $input_name could not be connected to $head"
    }
    # Beside the pin, 3 um outside the partition's edge that holds it
    lassign [[$part findITerm $port] getAvgXY] found px py
    set box [$part getBBox]
    set gap [expr {3 * $units}]
    set edges [list \
      [list [expr {abs($px - [$box xMin])}] [expr {[$box xMin] - $gap - [[$driver getMaster] getWidth]}] $py] \
      [list [expr {abs($px - [$box xMax])}] [expr {[$box xMax] + $gap}] $py] \
      [list [expr {abs($py - [$box yMin])}] $px [expr {[$box yMin] - $gap - [[$driver getMaster] getHeight]}]] \
      [list [expr {abs($py - [$box yMax])}] $px [expr {[$box yMax] + $gap}]]]
    lassign [lindex [lsort -real -index 0 $edges] 0] -> x y
    lassign [$driver getLocation] ox oy
    $driver setLocation [expr {int($x)}] [expr {int($y)}]
    lappend detour_nets $head [get_full_name [get_nets -of_objects [get_pins $input_name]]] \
      [$pin_net getName]
    incr detours
    utl::info FLW 840 [format "eco3: %s: %s taken out, %s now on %s and moved from (%.1f, %.1f) to (%.1f, %.1f) um" \
      $name [join $removed_names { }] $driver_name $head [expr {$ox / double($units)}] \
      [expr {$oy / double($units)}] [expr {$x / double($units)}] [expr {$y / double($units)}]]
  }
}

# ----------------------------------------------------------------------------
# Clock gates without a clock
# ----------------------------------------------------------------------------

# The tree stage of run e9649d9 left g_path[2]'s entry 1 gate with its CLK
# pin on no net, and its 106 flops unclocked through every later stage: the
# tree builder dropped it from region south_c's gate tree, where it sat
# 0.54 um from entry 4's gate, and built five branches for six gates. Such a
# gate takes the clock of the nearest gate that has one, on the same pin
# net, so that its flops meet the region's balanced arrival; the round's
# hold repair then times the paths through them.
set unclocked {}
set clocked {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm CLK] getNet] eq "NULL"} {
    lappend unclocked $inst
  } else {
    lappend clocked $inst
  }
}
foreach gate $unclocked {
  lassign [$gate getLocation] x y
  set nearest ""
  set distance 0
  foreach other $clocked {
    lassign [$other getLocation] ox oy
    set d [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$nearest eq "" || $d < $distance} {
      set nearest $other
      set distance $d
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 833 "eco3: no clocked gate for [$gate getName]"
  }
  set clock_net [[$nearest findITerm CLK] getNet]
  [$gate findITerm CLK] connect $clock_net
  utl::info FLW 834 [format "eco3: %s had no clock, now on %s with %s (%.2f um)" \
    [$gate getName] [$clock_net getName] [$nearest getName] \
    [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}

# ----------------------------------------------------------------------------
# Scan chains through the flops of gates without a clock
# ----------------------------------------------------------------------------

# The tree stage's restitch (flow/top_scripts/cts_scan.tcl) finds a flop's
# chain by the clock port behind it. Behind a gate whose clock pin was on no
# net it finds none, so it left those flops' scan inputs on the nets of the
# chain order from placement, whose flops it had given new successors. In
# run e9649d9 that was g_path[2]'s entry 1: chain 10 forked at the first of
# its flops, and 2,248 flops were on no chain (the own scan flush check).
# Those flops leave their old nets and join their clock port's chain in the
# order of a nearest-neighbour walk, between the chain flop nearest to them
# and the flop ahead of it on the chain, with a link buffer on a hop longer
# than 25 um as in the restitch; buffers left without a load go. Every
# chain is then traced from its scan input to its scan output.
namespace eval eco3_scan {
  variable link_um 25.0
  variable link_master BUFx2_ASAP7_75t_L

  proc is_scan_flop {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
  }

  # Flops clocked through a net, across the clock buffers below it
  proc flops_below {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          set out [$inst findITerm Y]
          if {$out ne "NULL" && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
    return $found
  }

  # The instance driving a net, across buffers and inverters
  proc source_of {net} {
    while {1} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
        return $driver
      }
      set net [[$driver findITerm A] getNet]
      if {$net eq "NULL"} {
        return NULL
      }
    }
  }

  proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
  }

  # The clock port behind a flop, across buffers and clock gates (as
  # top_scan::domain in flow/top_scripts/scan.tcl)
  proc domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set next NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          foreach pin {CLK A} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL"} {
              set next [$input getNet]
              break
            }
          }
        }
      }
      set net $next
    }
    return ""
  }

  # Buffers and inverters that the scan inputs' old nets leave without a
  # load, back along each net while its driver is such a buffer; the tree's
  # dummy loads, which drive nothing by design, are not on those nets
  proc remove_unloaded {names} {
    set block [ord::get_db_block]
    set removed {}
    set pending $names
    while {[llength $pending]} {
      set name [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set net [$block findNet $name]
      if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
      }
      set driver NULL
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads || $driver eq "NULL"} {
        continue
      }
      set master [$driver getMaster]
      if {![regexp {^(BUF|INV|HB)} [$master getName]] || [$master getType] ne "CORE"} {
        continue
      }
      set in_net [[$driver findITerm A] getNet]
      set driver_name [$driver getName]
      delete_instance [get_cells $driver_name]
      set net [$block findNet $name]
      if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        delete_net [get_nets $name]
      }
      lappend removed $driver_name
      if {$in_net ne "NULL"} {
        lappend pending [$in_net getName]
      }
    }
    return $removed
  }

  # Loads of a chain net across buffers and inverters: scan inputs of
  # flops, scan inputs of partitions and scan output ports
  proc chain_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master getType] eq "BLOCK"} {
        if {[string match scan_in* $pin]} {
          lappend loads [list partition $inst $pin]
        }
      } elseif {$pin eq "SI"} {
        lappend loads [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        set out [$inst findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend loads {*}[chain_loads [$out getNet]]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads [list port [$bterm getName]]
      }
    }
    return $loads
  }

  # Each chain from its scan input to its scan output: a fork, an end
  # elsewhere, a loop or a scan flop of the top on no chain stops the round
  proc trace {label} {
    set block [ord::get_db_block]
    set on_chain {}
    set lengths {}
    for {set index 0} {[set bterm [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
      set net [$bterm getNet]
      set count 0
      while {1} {
        if {$net eq "NULL"} {
          utl::error FLW 845 "eco3: $label: chain $index breaks after $count flops"
        }
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
          utl::error FLW 846 "eco3: $label: chain $index reaches [llength $loads] scan inputs or outputs after $count flops"
        }
        lassign [lindex $loads 0] kind target pin
        if {$kind eq "port"} {
          if {$target ne "scan_out\[$index\]"} {
            utl::error FLW 847 "eco3: $label: chain $index ends at $target"
          }
          break
        }
        if {$kind eq "partition"} {
          set net [[$target findITerm [string map {scan_in scan_out} $pin]] getNet]
          continue
        }
        if {[dict exists $on_chain [$target getName]]} {
          utl::error FLW 848 "eco3: $label: chain $index reaches [$target getName] a second time"
        }
        dict set on_chain [$target getName] $index
        incr count
        set net [[$target findITerm QN] getNet]
      }
      lappend lengths $count
    }
    set off {}
    foreach inst [$block getInsts] {
      if {[is_scan_flop $inst] && ![dict exists $on_chain [$inst getName]]} {
        lappend off [$inst getName]
      }
    }
    if {[llength $off]} {
      utl::error FLW 849 "eco3: $label: [llength $off] scan flops on no chain: [lrange $off 0 4]"
    }
    utl::info FLW 850 "eco3: $label: [llength $lengths] chains of [join $lengths {, }] top flops, every scan flop on one"
  }
}

set spliced {}
set splice_nets {}
set unloaded {}
foreach gate $unclocked {
  set flops [eco3_scan::flops_below [[$gate findITerm GCLK] getNet]]
  if {![llength $flops]} {
    continue
  }
  # Off the old nets
  foreach flop $flops {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      lappend splice_nets [[$si getNet] getName]
      disconnect_pin [get_nets [[$si getNet] getName]] [get_pins [$flop getName]/SI]
    }
  }
  # The chain flop nearest to them, of the same clock port
  set domain [eco3_scan::domain [lindex $flops 0]]
  set sx 0
  set sy 0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set cx [expr {$sx / [llength $flops]}]
  set cy [expr {$sy / [llength $flops]}]
  set gated {}
  foreach flop $flops {
    dict set gated [$flop getName] 1
  }
  set next ""
  set best 0
  foreach inst [$block getInsts] {
    if {![eco3_scan::is_scan_flop $inst] || [dict exists $gated [$inst getName]]
        || [[$inst findITerm SI] getNet] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set d [expr {abs($x - $cx) + abs($y - $cy)}]
    if {($next eq "" || $d < $best) && [eco3_scan::domain $inst] eq $domain} {
      set next $inst
      set best $d
    }
  }
  if {$next eq ""} {
    utl::error FLW 841 "eco3: no chain flop of $domain for the flops of [$gate getName]"
  }
  set head_net [[$next findITerm SI] getNet]
  set previous [eco3_scan::source_of $head_net]
  set start [expr {$previous eq "NULL" ? $next : $previous}]
  # Nearest-neighbour walk from the flop ahead
  set order {}
  set pending $flops
  set here $start
  while {[llength $pending]} {
    set pick 0
    set pick_distance -1
    set position 0
    foreach flop $pending {
      set d [eco3_scan::distance $here $flop]
      if {$pick_distance < 0 || $d < $pick_distance} {
        set pick $position
        set pick_distance $d
      }
      incr position
    }
    set here [lindex $pending $pick]
    set pending [lreplace $pending $pick $pick]
    lappend order $here
  }
  lappend splice_nets [$head_net getName]
  disconnect_pin [get_nets [$head_net getName]] [get_pins [$next getName]/SI]
  set net [$head_net getName]
  set last $start
  set links 0
  set units [$block getDbUnitsPerMicron]
  foreach flop [concat $order [list $next]] {
    if {[eco3_scan::distance $last $flop] > $eco3_scan::link_um * $units} {
      set buffer "eco3_scan_link_[llength $spliced]_$links"
      make_instance $buffer [lindex [get_lib_cells */$eco3_scan::link_master] 0]
      make_net ${buffer}_net
      connect_pin [get_nets $net] [get_pins $buffer/A]
      connect_pin [get_nets ${buffer}_net] [get_pins $buffer/Y]
      [$block findInst $buffer] setLocation {*}[$last getLocation]
      [$block findInst $buffer] setPlacementStatus PLACED
      set net ${buffer}_net
      lappend splice_nets $net
      incr links
    }
    if {![connect_pin [get_nets $net] [get_pins [$flop getName]/SI]]} {
      utl::error FLW 842 "eco3: [$flop getName]/SI could not be connected to $net"
    }
    set qn [$flop findITerm QN]
    if {$flop ne $next} {
      if {[$qn getNet] eq "NULL"} {
        set net "[$flop getName]_scan_qn"
        make_net $net
        connect_pin [get_nets $net] [get_pins [$flop getName]/QN]
      } else {
        set net [[$qn getNet] getName]
      }
      lappend splice_nets $net
    }
    set last $flop
  }
  lappend spliced [list [$gate getName] [llength $flops] [$next getName] $links]
  utl::info FLW 843 [format "eco3: %d flops of %s stitched into the %s chain ahead of %s, from %s, %d link buffers" \
    [llength $flops] [$gate getName] $domain [$next getName] [$start getName] $links]
}
if {[llength $spliced]} {
  set unloaded [eco3_scan::remove_unloaded $splice_nets]
  utl::info FLW 844 "eco3: [llength $unloaded] buffers without a load taken out: $unloaded"
  set splice_nets [lsort -unique [lmap name $splice_nets {
    if {[$block findNet $name] eq "NULL"} { continue } else { set name }
  }]]
}
eco3_scan::trace "own step"

# ----------------------------------------------------------------------------
# Buffers left without a driver
# ----------------------------------------------------------------------------

namespace eval eco3_loose {
  proc driven {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return 1
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {INPUT INOUT}} {
        return 1
      }
    }
    return 0
  }

  # Buffers and inverters whose input has no driver, taken out until none
  # is left, so that the buffers behind them go as well; nets left without
  # a pin go with them
  proc remove_all {} {
    set block [ord::get_db_block]
    set removed {}
    while {1} {
      set found {}
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^(BUF|INV|HB)} [$master getName]] || [$master getType] ne "CORE"} {
          continue
        }
        set in_net NULL
        set out_net NULL
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            set in_net [$iterm getNet]
          } elseif {[$iterm isOutputSignal]} {
            set out_net [$iterm getNet]
          }
        }
        if {$in_net eq "NULL" || ![driven $in_net]} {
          lappend found [list $inst $in_net $out_net]
        }
      }
      if {![llength $found]} {
        break
      }
      foreach item $found {
        lassign $item inst in_net out_net
        set name [$inst getName]
        set nets {}
        foreach net [list $in_net $out_net] {
          if {$net ne "NULL"} {
            lappend nets [$net getName]
          }
        }
        delete_instance [get_cells $name]
        foreach net_name $nets {
          set net [$block findNet $net_name]
          if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            delete_net [get_nets $net_name]
          }
        }
        lappend removed $name
      }
    }
    return $removed
  }
}

set loose [eco3_loose::remove_all]
utl::info FLW 809 "eco3: [llength $loose] buffers without a driver taken out: $loose"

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
# The nets that the detours and the scan splice changed are estimated
# from placement over the SPEF, as the gates' new clock nets
proc eco3_estimate_changed {gates names} {
  foreach gate $gates {
    est::estimate_parasitic_net [get_nets [[[$gate findITerm CLK] getNet] getName]]
  }
  foreach name $names {
    set net [get_nets -quiet $name]
    if {$net ne ""} {
      est::estimate_parasitic_net $net
    }
  }
}

if {$removed + $swapped + $port_swapped + $named_swapped + [llength $unclocked] + [llength $loose]
    + $detours + [llength $spliced] > 0} {
  if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) eq "placement"} {
    estimate_parasitics -placement
  } else {
    estimate_parasitics -global_routing
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_base.spef
  }
  # The routed SPEF has a gate's new clock net without the gate's pin, and
  # the changed nets with their old pins
  eco3_estimate_changed $unclocked [concat $detour_nets $splice_nets]
  eco3_pins::report "after the edits, the routed SPEF read again"
}

# ----------------------------------------------------------------------------
# Hold buffers beyond the need, on paths short of setup
# ----------------------------------------------------------------------------

namespace eval eco3_trim {
  # The worst path to a pin or an output port
  proc worst {side pin} {
    set to [get_pins -quiet $pin]
    if {$to eq ""} {
      set to [get_ports $pin]
    }
    return [lindex [find_timing_paths -path_delay $side -to $to] 0]
  }

  # Worst hold slack, in ps, of the paths through a pin
  proc hold_through {pin} {
    set paths [find_timing_paths -path_delay min -through [get_pins $pin]]
    if {![llength $paths]} {
      return 1e9
    }
    return [get_property [lindex $paths 0] slack]
  }

  # Hold buffers (the resizer's hold* cells) on a path, from its start
  proc hold_buffers {path} {
    set found {}
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      if {[regexp {^(hold[0-9]+)/A$} $name -> inst]} {
        lappend found $inst
      }
    }
    return $found
  }

  # Early arrival at a pin, in ps
  proc early {pin} {
    set pin [get_pins $pin]
    return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
  }

  # Takes a buffer out: its loads move to the net that drives it, which is
  # estimated again from placement
  proc remove {name} {
    set in_net [get_nets -of_objects [get_pins $name/A]]
    set out_net [get_nets -of_objects [get_pins $name/Y]]
    set loads {}
    foreach pin [get_pins -of_objects $out_net] {
      if {[get_full_name $pin] ne "$name/Y"} {
        lappend loads $pin
      }
    }
    foreach port [get_ports -quiet -of_objects $out_net] {
      utl::error FLW 814 "eco3: $name drives the port [get_full_name $port]"
    }
    foreach load $loads {
      disconnect_pin $out_net $load
    }
    disconnect_pin $in_net [get_pins $name/A]
    disconnect_pin $out_net [get_pins $name/Y]
    delete_instance [get_cells $name]
    delete_net $out_net
    foreach load $loads {
      if {![connect_pin $in_net $load]} {
        utl::error FLW 821 "eco3: [get_full_name $load] could not be connected after $name was taken out"
      }
    }
    est::estimate_parasitic_net $in_net
    return [get_full_name $in_net]
  }
}

set trim_target $::env(ECO_TRIM_SETUP_TARGET)
set trim_keep   [expr {$::env(HOLD_SLACK_MARGIN) + $::env(ECO_TRIM_HOLD_ALLOWANCE)}]
set trimmed {}
set trim_nets {}
set trim_ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
                -slack_max $trim_target] {
  lappend trim_ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
utl::info FLW 810 "eco3: [llength $trim_ends] endpoints under $trim_target ps of setup slack"
foreach item $trim_ends {
  lassign $item end before
  set path [eco3_trim::worst max $end]
  set buffers [eco3_trim::hold_buffers $path]
  if {![llength $buffers]} {
    continue
  }
  foreach buffer $buffers {
    if {$buffer in $trimmed} {
      continue
    }
    if {[get_property [eco3_trim::worst max $end] slack] >= $trim_target} {
      break
    }
    set hold [eco3_trim::hold_through $buffer/A]
    set delay [expr {[eco3_trim::early $buffer/Y] - [eco3_trim::early $buffer/A]}]
    if {$hold - $delay < $trim_keep} {
      continue
    }
    lappend trim_nets [eco3_trim::remove $buffer]
    lappend trimmed $buffer
    utl::info FLW 811 [format "eco3: %s taken out on the path to %s (hold %.1f ps through it, %.1f ps early delay)" \
      $buffer $end $hold $delay]
  }
  utl::info FLW 812 [format "eco3: %s setup %.1f -> %.1f ps, hold %.1f ps, %d hold buffers on the path before" \
    $end $before [get_property [eco3_trim::worst max $end] slack] \
    [get_property [eco3_trim::worst min $end] slack] [llength $buffers]]
}
utl::info FLW 813 "eco3: [llength $trimmed] hold buffers taken out"

# The estimate is made again and the routed SPEF read over it, as above;
# the nets that took a removed buffer's loads keep the placement estimate
if {[llength $trimmed]} {
  if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) eq "placement"} {
    estimate_parasitics -placement
  } else {
    estimate_parasitics -global_routing
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_base.spef
  }
  eco3_estimate_changed $unclocked [concat $detour_nets $splice_nets]
  foreach name [lsort -unique $trim_nets] {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      utl::error FLW 822 "eco3: net $name, which took a removed buffer's loads, is not in the netlist"
    }
    est::estimate_parasitic_net $net
  }
  foreach item $trim_ends {
    lassign $item end before
    utl::info FLW 815 [format "eco3: %s setup %.1f -> %.1f ps, hold %.1f ps, the routed SPEF read again" \
      $end $before [get_property [eco3_trim::worst max $end] slack] [get_property [eco3_trim::worst min $end] slack]]
  }
}

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

# Every clock gate and flop must have its clock pin on a net
set open_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master] && ![string match SDF* $master] && ![string match DFF* $master]} {
    continue
  }
  set pin [$inst findITerm CLK]
  if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
    lappend open_clocks [$inst getName]
  }
}
if {[llength $open_clocks]} {
  utl::error FLW 835 "eco3: [llength $open_clocks] clock pins on no net: [lrange $open_clocks 0 9]"
}

# The chains again, after every edit of the step
eco3_scan::trace "end of the own step"
