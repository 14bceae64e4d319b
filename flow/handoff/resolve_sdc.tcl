# ============================================================================
# resolve_sdc.tcl
# Plain SDC of one level, mode and corner
# ============================================================================

set level  $::env(RESOLVE_LEVEL)
set mode   $::env(RESOLVE_MODE)
set corner $::env(RESOLVE_CORNER)
set root   $::env(RESOLVE_ROOT)
set sdc    $::env(RESOLVE_SDC)
set odb    $::env(RESOLVE_ODB)
set spef   $::env(RESOLVE_SPEF)
set role   [dict get {SS slow TT typical FF fast} $corner]

# ============================================================================
# Constraints as sign-off reads them
# ============================================================================

sta::set_thread_count 1
suppress_message STA 1212
foreach lib $::env(RESOLVE_LIBS) {
  read_liberty $lib
}
read_db $odb
read_spef $spef

set ::clock_tree_built 1
set signoff_names [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role]
foreach {name value} $signoff_names {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd $root
source $sdc
cd $here

foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Sign-off reads the SPEF again once the constraints have asked for
# arrivals, so the arrivals below are those that its timing sees
read_spef $spef

# ============================================================================
# Reference registers
# ============================================================================

# {clock pin}: the register clock pin that each clock's port budgets count
# from, as at_mean_arrival chose it
set chosen {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock label
  if {[dict exists $chosen $clock]} {
    error "resolve_sdc: $sdc counts $clock from two registers, [dict get $chosen $clock] and $label"
  }
  dict set chosen $clock $label
}

# The timer adds the reference pin's late arrival to a -max budget and its
# early arrival to a -min one, on outputs as on inputs, and credits no
# reconvergence pessimism between the reference pin's clock path and the
# launching register's. A figure relative to the clock edge is then exact.
proc reference_arrival {pin clock side edge} {
  set clocks [lmap found [get_property $pin clocks] {get_name $found}]
  if {$clocks ne [list $clock]} {
    error "resolve_sdc: reference pin [get_full_name $pin] has clocks {$clocks}, not $clock"
  }
  set arrival [get_property $pin arrival_${side}_$edge]
  if {abs($arrival) > 1e20} {
    error "resolve_sdc: no $side $edge arrival of $clock at [get_full_name $pin]"
  }
  return [expr {$arrival - [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]}]
}

# ============================================================================
# Second reading, budgets as figures
# ============================================================================

# The constraints are read again in an interpreter of their own, where each
# SDC command records its text and each object query returns the query's
# text. The hand-off so keeps the project's port patterns, and no library
# name: */cpe_lane matches the partition's view at any corner.
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_groups
  set_clock_transition set_clock_sense set_propagated_clock set_case_analysis
  set_timing_derate set_driving_cell set_drive set_input_transition set_load
  set_max_transition set_max_capacitance set_max_fanout set_false_path
  set_multicycle_path set_max_delay set_min_delay set_disable_timing group_path
  set_min_pulse_width set_data_check set_operating_conditions
}
set queries {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers
}

# {text {query words}} of every object query, and {line text} of every
# command, in the order read
set objects {}
set written {}

proc figure {value} {
  set text [format %.4f $value]
  set text [string trimright [string trimright $text 0] .]
  return [expr {$text eq "-0" ? 0 : $text}]
}

proc word {text} {
  if {[dict exists $::objects $text]} {
    return $text
  }
  if {[string is double -strict $text] && ![string is entier -strict $text]} {
    return [figure $text]
  }
  if {[regexp {^[-\w.*/:]+$} $text]} {
    return $text
  }
  if {[info complete $text] && ![regexp {[\\{}]} $text]} {
    return "{$text}"
  }
  error "resolve_sdc: cannot write '$text' as plain SDC"
}

proc object {query args} {
  set text "\[[join [concat $query [lmap arg $args {word $arg}]]]\]"
  dict set ::objects $text [concat $query $args]
  return $text
}

# The objects that a query's text or a bare name stands for
proc real_objects {text query} {
  if {![dict exists $::objects $text]} {
    return [$query $text]
  }
  return [{*}[dict get $::objects $text]]
}

proc write_command {frame name words} {
  if {[dict get $frame type] ne "source" || [file tail [dict get $frame file]] ne [file tail $::sdc]} {
    error "resolve_sdc: $name is called outside the lines of $::sdc"
  }
  lappend ::written [list [dict get $frame line] [join [concat $name [lmap word $words {word $word}]]]]
}

# A budget with a reference pin becomes the budget plus the reference
# arrival for an input, minus it for an output. A budget for both sides
# becomes one command for each.
proc write_delay {frame name words} {
  set flags {}
  set positional {}
  set reference ""
  set clock ""
  set edge rise
  set sides {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set arg [lindex $words $i]
    switch -- $arg {
      -clock         { set clock [lindex $words [incr i]]; lappend flags -clock $clock }
      -reference_pin { set reference [lindex $words [incr i]] }
      -clock_fall    { set edge fall; lappend flags $arg }
      -max - -min    { lappend sides [string range $arg 1 end] }
      -rise - -fall - -add_delay { lappend flags $arg }
      default {
        if {[string match -* $arg] && ![string is double -strict $arg]} {
          error "resolve_sdc: $name $arg is not handled"
        }
        lappend positional $arg
      }
    }
  }
  if {$reference eq ""} {
    write_command $frame $name $words
    return
  }
  if {[llength $positional] != 2 || $clock eq ""} {
    error "resolve_sdc: $name with a reference pin needs -clock, one delay and the ports: $words"
  }
  lassign $positional delay ports
  set pins [real_objects $reference get_pins]
  set clocks [lmap found [real_objects $clock get_clocks] {get_name $found}]
  if {[llength $pins] != 1 || [llength $clocks] != 1} {
    error "resolve_sdc: $name names [llength $pins] reference pins and [llength $clocks] clocks"
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  set sign [expr {$name eq "set_input_delay" ? 1 : -1}]
  foreach side $sides {
    set arrival [reference_arrival [lindex $pins 0] [lindex $clocks 0] $side $edge]
    write_command $frame $name [concat $flags -$side [figure [expr {$delay + $sign * $arrival}]] [list $ports]]
  }
}

# The sign-off helper is skipped, and at_mean_arrival names the register
# that the first reading chose
proc skip_helper {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp {proc at_mean_arrival\M} $text]} {
    error "resolve_sdc: $::sdc sources $file, which the writer does not follow"
  }
}

proc reference {clock} {
  if {![dict exists $::chosen $clock]} {
    error "resolve_sdc: the first reading chose no register for $clock"
  }
  return [list -clock $clock -reference_pin [object get_pins [dict get $::chosen $clock]]]
}

# Units are the libraries', stated once at the head
set units {}
foreach {quantity names} {time {1e-09 ns 1e-12 ps} capacitance {1e-12 pF 1e-15 fF}} {
  set scale [format %.0e [sta::unit_scale $quantity]]
  set name ""
  foreach {value unit} $names {
    if {[format %.0e $value] eq $scale} {
      set name $unit
    }
  }
  if {$name eq ""} {
    error "resolve_sdc: the libraries' $quantity unit $scale has no name here"
  }
  lappend units -$quantity $name
}

proc check_units {args} {
  foreach {key value} $args {
    if {![dict exists $::units $key] || [dict get $::units $key] ne $value} {
      error "resolve_sdc: $::sdc sets $key $value, the libraries' units are $::units"
    }
  }
}

interp create reader
reader eval {rename source tcl_source}
foreach {command target} {
  write_command write_command  write_delay write_delay  object object
  source skip_helper  at_mean_arrival reference  set_units check_units
} {
  reader alias $command $target
}
foreach name $sdc_commands {
  reader eval [list proc $name args "write_command \[info frame -1\] $name \$args"]
}
foreach name {set_input_delay set_output_delay} {
  reader eval [list proc $name args "write_delay \[info frame -1\] $name \$args"]
}
foreach name $queries {
  reader eval [list proc $name args "object $name {*}\$args"]
}
reader eval {
  proc mean_clock_arrival {args} {
    error "resolve_sdc: mean_clock_arrival is a figure taken before sign-off's last SPEF reading; use at_mean_arrival"
  }
  proc unknown {name args} {
    error "resolve_sdc: $name is no SDC command that the writer knows"
  }
}
reader eval [list set ::clock_tree_built 1]
foreach {name value} $signoff_names {
  reader eval [list set ::$name $value]
  reader eval [list set ::env($name) $value]
}

cd $root
reader eval [list tcl_source $sdc]
cd $here

# ============================================================================
# Hand-off SDC
# ============================================================================

set stream [open $root/$sdc]
set lines [split [read $stream] \n]
close $stream

# The project's banner is left out, and its rule marks the added section
set next 0
while {$next < [llength $lines] && [string match #* [lindex $lines $next]]} {
  incr next
}
set rule "# [string repeat = 76]"
foreach line [lrange $lines $next end] {
  if {[regexp {^# ([-=])\1{20,}$} $line]} {
    set rule $line
    break
  }
}

set name [file tail $::env(RESOLVE_NAME)]
set views [lmap lib $::env(RESOLVE_LIBS) {
  if {[string match asap7sc7p5t_* [file tail $lib]]} continue
  file tail $lib
}]
set views [linsert $views 0 "the kit's $corner Liberty"]
set liberty [join [lrange $views 0 end-1] ", "]
append liberty [expr {[llength $views] > 1 ? " and " : ""}] [lindex $views end]
set text {}
lappend text "# [string repeat = 76]" "# $name" "# $level $mode mode constraints at $corner, as figures" \
  "# [string repeat = 76]" ""
lappend text \
  "# Generated by flow/handoff/write_sdcs.sh, through flow/handoff/resolve_sdc.tcl," \
  "# from $sdc and the database" \
  "# $::env(RESOLVE_ODB_NAME), timed at $corner with" \
  "# ${level}_$corner.spef, $liberty." \
  "# Do not edit this file: write it again." \
  "" \
  "# As at sign-off, the kit's clock gates are timed without the condition on" \
  "# their falling arc. With it, a gate held open in shift mode passes no" \
  "# rising edge, and the registers behind it go untimed." \
  ""
if {[dict size $chosen]} {
  lappend text \
    "# Port budgets count from one register of each clock, the one whose clock" \
    "# arrival is nearest the mean of its registers. Each delay is the project's" \
    "# budget plus that register's arrival for an input and minus it for an" \
    "# output: the late rise with -max, the early rise with -min." \
    "#" \
    [format "# %-10s %10s %10s  %s" clock "late ps" "early ps" "register clock pin"]
  dict for {clock label} $chosen {
    set pin [get_pins $label]
    lappend text [format "# %-10s %10s %10s  %s" $clock \
      [figure [reference_arrival $pin $clock max rise]] [figure [reference_arrival $pin $clock min rise]] $label]
  }
  lappend text ""
}
lappend text "set_units [join $units]" ""

# Comments and blank lines of the project's file come along with the
# commands below them
foreach entry $written {
  lassign $entry number command
  for {} {$next < $number - 1} {incr next} {
    set line [string trimright [lindex $lines $next]]
    if {$line eq "" || [string match #* [string trimleft $line]]} {
      lappend text $line
    }
  }
  set next [expr {max($next, $number)}]
  lappend text $command
}

set propagated [lmap clock [all_clocks] {
  if {[$clock is_virtual]} continue
  get_name $clock
}]
lappend text "" $rule "# Sign-off analysis" $rule "" \
  "# Sign-off times every clock propagated, on chip variation, and with" \
  "# recovery, removal and clock gating checks, which are timer settings" \
  "# rather than SDC" \
  "set_propagated_clock \[get_clocks [word [join $propagated]]\]" \
  "set_operating_conditions -analysis_type on_chip_variation"

# One blank line at most between groups
set tidy {}
foreach line $text {
  if {$line eq "" && [lindex $tidy end] eq ""} continue
  lappend tidy $line
}
set stream [open $::env(RESOLVE_OUT) w]
puts $stream [join $tidy \n]
close $stream

dict for {clock label} $chosen {
  puts "resolve_sdc: $clock budgets from $label"
}
puts "resolve_sdc: [llength $written] commands of $sdc written as $name"
