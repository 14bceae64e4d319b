# ============================================================================
# eco_pre_repair.tcl
# The combiner's own ECO step: a faster egress_tready enable path, and the
# tree's insertion delay raised at its root
# ============================================================================

# Sourced by flow/scripts/eco.tcl after it has read the routed SPEF. The
# round's settings are in flow/cpe_combiner/eco_args.
#
# 1. The partitions' clock pins spread by 49.5 ps at SS against 30 ps,
#    because the combiner's tree was 29.1 ps shorter than the lane's (the
#    midpoints of the slow views' clock tree paths), and the top delays the
#    combiner's pin by that much to line up the registers. Buffers of
#    ECO_CLOCK_ROOT_CELL, ECO_CLOCK_ROOT_BUFFERS of them, go between the
#    clock port and the tree's root cells, beside the port, so that the top
#    can drive all five pins at one time.
# 2. Flat timing of the top (record of the eighth pass, section 3) missed
#    func setup at SS by 4.9 ps from egress_tready into the egress skid
#    registers, and that path and the hold path into skid_valid share every
#    top cell up to the combiner's pin. Each cell on the worst setup path
#    from egress_tready that is not on its worst hold path, and is neither
#    SLVT nor a register, is swapped to its SLVT twin. A swap of flavour
#    keeps the footprint and the pins, so its nets keep their wires. Hold
#    endpoints of the port that the swaps take below its worst hold slack
#    from before get delay cells ahead of their data pin (none did in the
#    what-if; an insert_buffer after a swap stops with EST-0104, so such a
#    case stops the round rather than pass unseen).

set block [ord::get_db_block]

proc eco_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 771 "combiner eco: $name is not set (flow/cpe_combiner/eco_args)"
  }
  return $::env($name)
}

# ----------------------------------------------------------------------------
# 1. Insertion delay at the tree's root
# ----------------------------------------------------------------------------
# The root buffer goes in first: with a cell swapped ahead of it,
# insert_buffer stopped with EST-0104 (inconsistent parasitics state).

# Mean late arrival of the registers' clock pins, in ps (the slow corner)
proc register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {!$count} {
    utl::error FLW 778 "combiner eco: no register clock pin has an arrival"
  }
  return [expr {$sum / $count}]
}

set clock_port [$block findBTerm clk_core]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  utl::error FLW 779 "combiner eco: no clk_core port net"
}
set loads {}
foreach iterm [[$clock_port getNet] getITerms] {
  lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
set units [$block getDbUnitsPerMicron]
set box [[lindex [$clock_port getBPins] 0] getBBox]
# Beside the port, half way to the root cells (the port is on the south edge)
set low_y [expr {[[$block getCoreArea] yMin]}]
foreach iterm [[$clock_port getNet] getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  set low_y [expr {max($low_y, $y / 2)}]
}
set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {double($low_y) / $units}]]

set cell    [eco_env ECO_CLOCK_ROOT_CELL]
set count   [eco_env ECO_CLOCK_ROOT_BUFFERS]
set target  [eco_env ECO_CLOCK_ROOT_TARGET]
set before  [register_mean]
for {set index 0} {$index < $count} {incr index} {
  insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
    -buffer_name eco_clock_root -net_name eco_clock_root_net
}
set after [register_mean]
set raise [expr {$after - $before}]
utl::info FLW 780 [format "combiner eco: %d %s at the root: register mean %.1f to %.1f ps, raised %.1f ps against %.1f ps" \
  $count $cell $before $after $raise $target]
# The raise here comes from placement estimates of the new nets, and the
# routed one from the views; this bound only catches a wrong cell or count
if {abs($raise - $target) > 15.0} {
  utl::error FLW 781 [format "combiner eco: the root delay of %.1f ps is over 15 ps from its target of %.1f ps" $raise $target]
}

# The port budgets count from the registers' mean arrival, which has moved,
# so the constraints are read again for the steps that follow
# (flow/scripts/flow.sdc, as the flow reads them)
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. scripts flow.sdc]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# 2. SLVT on the egress_tready enable path
# ----------------------------------------------------------------------------

proc path_cells {path} {
  set cells {}
  foreach pin [get_property $path points] {
    set pin [get_property $pin pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[lsearch -exact $cells $name] < 0} {
      lappend cells $name
    }
  }
  return $cells
}

# A search for paths frees the paths of the one before, so each is read
# in full at once: {slack endpoint cells}
proc worst_path {port side} {
  set paths [find_timing_paths -from $port -path_delay $side]
  if {![llength $paths]} {
    utl::error FLW 772 "combiner eco: no $side timing path from [get_full_name $port]"
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]] [path_cells $path]]
}

# Every cell on the worst hold path to each of the port's endpoints whose
# hold slack is below LIMIT (ps)
proc hold_path_cells {port limit} {
  set cells {}
  foreach path [find_timing_paths -from $port -path_delay min -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $limit] {
    foreach name [path_cells $path] {
      dict set cells $name 1
    }
  }
  return [dict keys $cells]
}

set port [get_ports [eco_env ECO_SWAP_FROM_PORT]]
lassign [worst_path $port max] setup_before setup_end setup_cells
lassign [worst_path $port min] hold_before hold_end
utl::info FLW 773 [format "combiner eco: from %s, setup %.1f ps to %s, hold %.1f ps to %s" \
  [get_full_name $port] $setup_before $setup_end $hold_before $hold_end]

# Registers keep their flavour: a swap there would move their own setup
# and hold, where the aim is the combinational path alone
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

# The cells of the worst setup path from the port that lie on neither its
# worst hold path nor another register, taken again after each round of
# swaps, until the port's setup has gained ECO_SWAP_GAIN ps or no cell is
# left to swap (four rounds at most)
set gain [eco_env ECO_SWAP_GAIN]
set swapped 0
for {set round 0} {$round < 4} {incr round} {
  lassign [worst_path $port max] setup_now setup_end setup_cells
  if {$setup_now >= $setup_before + $gain} {
    break
  }
  set hold_cells [hold_path_cells $port [expr {[lindex [worst_path $port min] 0] + 0.05}]]
  set changed 0
  foreach name $setup_cells {
    if {[lsearch -exact $hold_cells $name] >= 0 || [dict exists $registers $name]} {
      continue
    }
    set cell [get_cells $name]
    set master [get_name [get_property $cell liberty_cell]]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> function flavour]} {
      continue
    }
    set twin ${function}_ASAP7_75t_SL
    if {[[ord::get_db] findMaster $twin] eq "NULL"} {
      continue
    }
    replace_cell $cell $twin
    utl::info FLW 774 "combiner eco: round $round, $name $master to $twin"
    incr changed
  }
  if {!$changed} {
    break
  }
  incr swapped $changed
}
if {!$swapped} {
  utl::error FLW 775 "combiner eco: no cell to swap on the setup path from [get_full_name $port]"
}
lassign [worst_path $port max] setup_after setup_end
utl::info FLW 776 [format "combiner eco: %d cells swapped; from %s, setup %.1f to %.1f ps (%s)" \
  $swapped [get_full_name $port] $setup_before $setup_after $setup_end]

# Hold endpoints of the port that the swaps took below the worst hold slack
# from before them get delay buffers ahead of their data pin, about 10 ps
# each at FF, where the pin's own setup slack allows it (ECO_HOLD_DELAY_SETUP
# ps of setup slack a buffer, with the round's margin on top)
set delay_cell  [eco_env ECO_HOLD_DELAY_CELL]
set setup_cost  [eco_env ECO_HOLD_DELAY_SETUP]
set hold_buffers 0
set units [$block getDbUnitsPerMicron]
set misses {}
foreach path [find_timing_paths -from $port -path_delay min -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max $hold_before] {
  lappend misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
foreach miss $misses {
  lassign $miss name slack
  set pin [get_pins $name]
  set count [expr {int(ceil(($hold_before - $slack) / 10.0))}]
  set setup [get_property $pin slack_max]
  if {$setup < $count * $setup_cost + $::env(SETUP_SLACK_MARGIN)} {
    utl::error FLW 782 [format "combiner eco: %s needs %d hold buffers but has %.1f ps of setup slack" \
      $name $count $setup]
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -location $location \
      -buffer_name eco_hold -net_name eco_hold_net
    incr hold_buffers
  }
  utl::info FLW 783 [format "combiner eco: %s hold %.1f ps, setup %.1f ps: %d buffers" $name $slack $setup $count]
}
lassign [worst_path $port max] setup_after setup_end
lassign [worst_path $port min] hold_after hold_end
utl::info FLW 784 [format "combiner eco: %d hold buffers; from %s, setup %.1f ps (%s), hold %.1f to %.1f ps (%s)" \
  $hold_buffers [get_full_name $port] $setup_after $setup_end $hold_before $hold_after $hold_end]
if {$hold_after < $hold_before - 1.0} {
  utl::error FLW 777 [format "combiner eco: the swaps took %.1f ps of hold slack from %s" \
    [expr {$hold_before - $hold_after}] [get_full_name $port]]
}
