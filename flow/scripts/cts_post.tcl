# ============================================================================
# cts_post.tcl
# Macro clocks onto the tree, constraints again, repair
# ============================================================================

set block [ord::get_db_block]

# The net a clock leaf hangs from, above the buffers that the tree added
proc clock_root {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|CLKBUF|INV)} [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [$net getName]
    }
    set net [$input getNet]
  }
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# Each pin joins the leaf net of the nearest flop on its own clock
set leaves {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      lappend leaves [list [clock_root $net] [$inst getLocation] $net]
    }
  }
}

foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name root
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best     NULL
  set distance 0
  foreach leaf $leaves {
    lassign $leaf leaf_root location net
    if {$leaf_root ne $root} {
      continue
    }
    lassign $location x y
    set here [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $here < $distance} {
      set best     $net
      set distance $here
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 971 "cts_post: no flop on $root near $inst_name/$pin_name"
  }
  $iterm connect $best
  utl::info FLW 972 "cts_post: $inst_name/$pin_name on [$best getName]"
}

# ----------------------------------------------------------------------------
# Constraints and repair
# ----------------------------------------------------------------------------

# Port budgets count from the tree's mean arrival from here on
set ::clock_tree_built 1
source [file join [file dirname [info script]] flow.sdc]
# The SDC's create_clock leaves the clock ideal again: the tree's latencies
# count in the repair only once the clocks are propagated
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
