# ============================================================================
# clock_ports.tcl
# Clock arrival and skew at the partitions' clock pins
# ============================================================================

# Settings from run_clock_ports.sh
set corner    $::env(CLOCK_PORTS_CORNER)
set odb_file  $::env(CLOCK_PORTS_ODB)
set spef_file $::env(CLOCK_PORTS_SPEF)
set sdc_file  $::env(CLOCK_PORTS_SDC)
set views     $::env(CLOCK_PORTS_VIEWS)
set limit_ps  $::env(CLOCK_PORTS_LIMIT)
set placed    $::env(CLOCK_PORTS_PLACED)

set clock_name clk_core
set partitions {u_lane0 cpe_lane u_lane1 cpe_lane u_lane2 cpe_lane u_lane3 cpe_lane u_combiner cpe_combiner}

# A clk_core pin above this load has no tree behind it (the rule of the
# top's ideal views)
set bare_clock_ff 50.0

set misses {}

proc miss {text} {
  lappend ::misses $text
  puts "MISS  $text"
}

proc note {text} {
  puts "note  $text"
}

# ============================================================================
# Partition views
# ============================================================================

# {min max capacitance} of the clock tree path in ps and the clock pin load in
# fF, from the rising-edge min_ and max_clock_tree_path arcs of a view
proc view_latency {path cell} {
  set stream [open $path r]
  set text [read $stream]
  close $stream

  if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
    error "$path gives no time_unit of 1ps or 1ns"
  }
  set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
  set start [string first "cell (\"$cell\")" $text]
  if {$start < 0} {
    error "$path holds no cell $cell"
  }
  set pin [string first {pin("clk_core")} $text $start]
  if {$pin < 0} {
    error "$path gives $cell no clk_core pin"
  }
  set depth 0
  for {set end [string first "\x7b" $text $pin]} {$end < [string length $text]} {incr end} {
    switch -- [string index $text $end] {
      "\x7b" { incr depth }
      "\x7d" { if {[incr depth -1] == 0} break }
    }
  }
  set block [string range $text $pin $end]

  set found {}
  foreach side {min max} {
    set pattern "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*\\x7b\\s*values\\(\"(\[-+0-9.eE\]+)\"\\)"
    if {![regexp $pattern $block -> value]} {
      error "$path has no ${side}_clock_tree_path arc on $cell/clk_core"
    }
    lappend found [expr {$value * $scale}]
  }
  if {![regexp {capacitance\s*:\s*([-+0-9.eE]+)\s*;} $block -> load]} {
    error "$path gives no capacitance of $cell/clk_core"
  }
  lappend found $load
  return $found
}

# ============================================================================
# Clock arrivals
# ============================================================================

# {early late} arrival in ps of the rising edge of the clock at a pin, or an
# empty list when the clock does not reach it rising
proc clock_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set edge_time [[sta::find_clock $clock] time rise]
  set found {}
  foreach side {min max} {
    set best ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name mark]} continue
      if {$name ne $clock || $mark ne "^"} continue
      set time [expr {([$path arrival] - $edge_time) * 1e12}]
      if {$best eq "" || ($side eq "min" && $time < $best) || ($side eq "max" && $time > $best)} {
        set best $time
      }
    }
    $paths finish
    if {$best eq ""} {
      return {}
    }
    lappend found $best
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc fmt {value} {
  return [format "%8.1f" $value]
}

# ============================================================================
# Design
# ============================================================================

switch $corner {
  slow { set tag SS }
  fast { set tag FF }
  default { error "clock_ports: corner $corner is neither slow nor fast" }
}
set platform $::env(FLOW_HOME)/platforms/asap7

read_db $odb_file
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${tag}_nldm_2*.lib*]] {
  if {[string match *_250407* $lib]} continue
  read_liberty $lib
}

set tree {}
foreach cell {cpe_lane cpe_combiner} {
  set view $views/${cell}_$corner.lib
  if {![file exists $view]} {
    miss "no $corner view of $cell ($view)"
    continue
  }
  read_liberty $view
  if {[catch {view_latency $view $cell} latency]} {
    miss $latency
    continue
  }
  dict set tree $cell $latency
  set load [lindex $latency 2]
  if {$load > $bare_clock_ff} {
    set text "$view predates the partition's clock tree (clk_core load [format %.0f $load] fF)"
    if {$placed} { note $text } else { miss $text }
  }
}

# The constraints' port budgets then count from the propagated mean arrival,
# as at sign-off
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
if {$placed} {
  note "placed database: parasitics estimated from placement"
  estimate_parasitics -placement
} else {
  read_spef $spef_file
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# ============================================================================
# Partition clock pins
# ============================================================================

puts ""
puts "Clock arrival of $clock_name at the $corner corner, ps"
puts [format "%-24s %8s %8s %8s %8s %8s %8s" Pin Early Late Mean "Tree min" "Tree max" Register]
set pin_means {}
set pin_early {}
set pin_late {}
set registers {}
foreach {inst cell} $partitions {
  set pin [get_pins -quiet $inst/clk_core]
  if {$pin eq ""} {
    miss "no pin $inst/clk_core in $odb_file"
    continue
  }
  set arrival [clock_arrival $pin $clock_name]
  if {![llength $arrival]} {
    miss "$clock_name does not reach $inst/clk_core rising"
    continue
  }
  lassign $arrival early late
  set middle [expr {($early + $late) / 2}]
  lappend pin_early $early
  lappend pin_late $late
  lappend pin_means $middle
  set line [format "%-24s %s %s %s" $inst/clk_core [fmt $early] [fmt $late] [fmt $middle]]
  if {[dict exists $tree $cell]} {
    lassign [dict get $tree $cell] tree_min tree_max
    set register [expr {$middle + ($tree_min + $tree_max) / 2}]
    dict set registers $inst [list [expr {$early + $tree_min}] $register [expr {$late + $tree_max}]]
    append line " [fmt $tree_min] [fmt $tree_max] [fmt $register]"
  }
  puts $line
}
puts "Register: mean pin arrival plus the midpoint of the view's tree path"

# ============================================================================
# Top's own flops
# ============================================================================

# Partitions and any other block are no flops of the top
set blocks {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend blocks [$master getName]
    }
  }
}

set flop_means {}
foreach pin [all_registers -rise_clock $clock_name -clock_pins] {
  set master [get_name [[$pin instance] cell]]
  if {$master in $blocks || [string match ICG* $master]} continue
  set arrival [clock_arrival $pin $clock_name]
  if {[llength $arrival]} {
    lappend flop_means [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
  }
}
if {![llength $flop_means]} {
  miss "no flop of the top is clocked by $clock_name"
} else {
  set flop_min [tcl::mathfunc::min {*}$flop_means]
  set flop_max [tcl::mathfunc::max {*}$flop_means]
  set flop_mean [mean $flop_means]
  puts ""
  puts [format "Top flops (%d), each at the mean of its early and late arrival: min %.1f, mean %.1f, max %.1f ps" \
          [llength $flop_means] $flop_min $flop_mean $flop_max]
}

# ============================================================================
# Skew and port registers
# ============================================================================

puts ""
if {[llength $pin_means] == [llength $partitions] / 2} {
  set spread_early [expr {[tcl::mathfunc::max {*}$pin_early] - [tcl::mathfunc::min {*}$pin_early]}]
  set spread_late [expr {[tcl::mathfunc::max {*}$pin_late] - [tcl::mathfunc::min {*}$pin_late]}]
  set spread [expr {max($spread_early, $spread_late)}]
  puts [format "Partition pin spread: early %.1f ps, late %.1f ps, limit %.1f ps" $spread_early $spread_late $limit_ps]
  if {$spread > $limit_ps} {
    miss [format "spread of the partition clock pins %.1f ps over %.1f ps" $spread $limit_ps]
  }
}

if {[info exists flop_mean] && [dict size $registers]} {
  puts "Estimated port-register arrival against the top flops' mean ([format %.1f $flop_mean] ps):"
  dict for {inst range} $registers {
    lassign $range low middle high
    puts [format "  %-12s %8.1f ps (%.1f to %.1f)" $inst [expr {$middle - $flop_mean}] \
            [expr {$low - $flop_mean}] [expr {$high - $flop_mean}]]
  }
}

if {[llength $misses]} {
  puts "clock_ports: $corner FAILED, [llength $misses] misses"
  exit 1
}
puts "clock_ports: $corner passed"
exit 0
