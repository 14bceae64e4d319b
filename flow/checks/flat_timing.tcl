# ============================================================================
# flat_timing.tcl
# Flat timing of cpe_top with the partitions' netlists
# ============================================================================

# Settings from run_flat_timing.sh. They are kept in one array because the
# constraints are sourced at global scope and set variables of their own.
set flat(root)     $::env(FLAT_ROOT)
set flat(mode)     $::env(FLAT_MODE)
set flat(corner)   $::env(FLAT_CORNER)
set flat(out)      $::env(FLAT_OUT)
set flat(netlists) $::env(FLAT_NETLISTS)
set flat(spefs)    $::env(FLAT_SPEFS)
set flat(threads)  $::env(FLAT_THREADS)
set flat(started)  [clock milliseconds]

set flat(partitions) {u_lane0 cpe_lane u_lane1 cpe_lane u_lane2 cpe_lane u_lane3 cpe_lane u_combiner cpe_combiner}

switch $flat(corner) {
  slow {
    set flat(tag)   SS
    set flat(check) setup
    set flat(side)  max
  }
  fast {
    set flat(tag)   FF
    set flat(check) hold
    set flat(side)  min
  }
  default {
    error "flat_timing: corner $flat(corner) is neither slow nor fast"
  }
}

set flat(sdc) $flat(root)/constraints/cpe_top_$flat(mode).sdc
if {![file exists $flat(sdc)]} {
  error "flat_timing: no constraints for mode $flat(mode) ($flat(sdc))"
}

sta::set_thread_count $flat(threads)
file mkdir $flat(out)
set flat(result) [open $flat(out)/result.txt w]

proc record {args} {
  puts $::flat(result) [join $args " "]
  flush $::flat(result)
}

proc elapsed {} {
  return [format "%.1f" [expr {([clock milliseconds] - $::flat(started)) / 1000.0}]]
}

proc read_text {path} {
  set stream [open $path r]
  set text [read $stream]
  close $stream
  return $text
}

record session $flat(mode) $flat(corner)
record check $flat(check)

# ============================================================================
# Liberty
# ============================================================================

# WC_NLDM_LIB_FILES and BC_NLDM_LIB_FILES of the platform, for every Vt that
# the levels use, then the two SRAMs' typical views
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_$flat(tag)_nldm_$stamp
  }
}
lappend libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib

# The condition on an ICG's falling arc disables its default arc, so a gate
# held open by SE passes no rising edge and its flops go untimed in shift
# mode. The condition is removed in a copy, as sign-off does.
set icg_when {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}

suppress_msg 1212
file mkdir $flat(out)/liberty
foreach lib $libs {
  if {![file exists $lib]} {
    error "flat_timing: missing Liberty $lib"
  }
  if {[string match *_SEQ_* $lib]} {
    set text [read_text $lib]
    if {[regsub -all $icg_when $text {\1} text]} {
      set lib $flat(out)/liberty/[file tail $lib]
      set stream [open $lib w]
      puts -nonewline $stream $text
      close $stream
    }
  }
  read_liberty $lib
}

# ============================================================================
# Netlists
# ============================================================================

foreach level {cpe_lane cpe_combiner cpe_top} {
  if {![dict exists $flat(netlists) $level] || ![file exists [dict get $flat(netlists) $level]]} {
    error "flat_timing: no netlist of $level"
  }
  puts "netlist $level: [dict get $flat(netlists) $level]"
  read_verilog [dict get $flat(netlists) $level]
}
if {![link_design -no_black_boxes cpe_top]} {
  error "flat_timing: cpe_top does not link, see the warnings above"
}

foreach {inst cell} $flat(partitions) {
  set found [get_cells -quiet $inst]
  if {$found eq "" || [get_property $found ref_name] ne $cell} {
    error "flat_timing: cpe_top has no instance $inst of $cell"
  }
  if {![get_property $found is_hierarchical]} {
    error "flat_timing: $inst is linked to a view of $cell, not to its netlist"
  }
}

set leaf_cells [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]
puts "flat netlist: $leaf_cells leaf cells"
record cells $leaf_cells

# ============================================================================
# Parasitics
# ============================================================================

# The top's SPEF ends at the partitions' pins, and a partition's SPEF is read
# once for every copy
proc read_parasitics {} {
  foreach level {cpe_top cpe_lane cpe_combiner} {
    set file [dict get $::flat(spefs) $level]
    set stream [open $file r]
    set divider ""
    while {[gets $stream line] >= 0 && ![string match {\*D_NET*} $line]} {
      if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    }
    close $stream
    if {$divider eq ""} {
      error "flat_timing: $file has no *DIVIDER line"
    }

    sta::set_path_divider $divider
    if {$level eq "cpe_top"} {
      read_spef $file
    } else {
      foreach {inst cell} $::flat(partitions) {
        if {$cell eq $level} {
          read_spef -path $inst $file
        }
      }
    }
    sta::set_path_divider /
  }
}

if {$flat(spefs) eq "none"} {
  puts "WARNING: no SPEF read (development run), so every wire is ideal"
  record parasitics none
} else {
  foreach level {cpe_top cpe_lane cpe_combiner} {
    if {![dict exists $flat(spefs) $level] || ![file exists [dict get $flat(spefs) $level]]} {
      error "flat_timing: no SPEF of $level"
    }
    puts "spef $level: [dict get $flat(spefs) $level]"
  }
  read_parasitics

  # A SPEF that does not match its netlist leaves nets, or some of their
  # pins, unannotated. Drivers with no load (the tree's dummy loads, unused
  # ports) have nothing to annotate and are not counted.
  report_parasitic_annotation -report_unannotated > $flat(out)/annotation.rpt
  set pattern {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.}
  if {![regexp $pattern [read_text $flat(out)/annotation.rpt] -> listed names partial]} {
    error "flat_timing: no count of unannotated drivers in $flat(out)/annotation.rpt"
  }
  set unannotated {}
  foreach name [split [string trim $names] \n] {
    set name [string trim $name]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "flat_timing: no pin $name, listed in $flat(out)/annotation.rpt"
    }
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {[$other is_load] && ![$other is_hierarchical]} {
        lappend unannotated $name
        break
      }
    }
    $pins finish
  }
  set stream [open $flat(out)/unannotated.rpt w]
  puts $stream [join $unannotated \n]
  close $stream
  puts "drivers without parasitics: [llength $unannotated] with loads (of $listed), $partial in part"
  set unannotated [expr {[llength $unannotated] + $partial}]
  record parasitics spef
  record unannotated $unannotated
}
puts "read in [elapsed] s"

# ============================================================================
# Constraints
# ============================================================================

# Read as sign-off reads them: with its mode and corner variables, the clock
# tree taken as built and the project root as the working folder
foreach {name value} [list SIGNOFF_MODE $flat(mode) SIGNOFF_CORNER $flat(tag) SIGNOFF_ROLE $flat(corner)] {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1

set flat(here) [pwd]
cd $flat(root)
source $flat(sdc)
cd $flat(here)

# The top's 10% derate names the partitions' views, which match nothing here.
# The SRAMs have typical views only, and their 10% derate comes from the
# partitions' own constraints.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The arrivals that the constraints asked for fixed each net's reduced model,
# which later settings do not reach, so the SPEF is read again as at sign-off
if {$flat(spefs) ne "none"} {
  read_parasitics
}

# Port budgets count from a register near the mean arrival of every register
# in the flat netlist, the partitions' included
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  set mean [format "%.1f" [mean_clock_arrival $clock]]
  puts "$clock port budgets from $pin, mean register arrival $mean ps"
  record reference $clock $mean $pin
}

# ============================================================================
# Whole design
# ============================================================================

set wns [worst_slack -$flat(side)]
set tns [total_negative_slack -$flat(side)]
if {abs($wns) > 1e20} {
  error "flat_timing: no constrained $flat(check) path in mode $flat(mode)"
}
set violations [sta::endpoint_violation_count $flat(side)]
record wns $wns
record tns $tns
record violations $violations
puts [format "%s %s %s: WNS %.1f ps, TNS %.1f ps, %d endpoints, at %s s" \
        $flat(mode) $flat(corner) $flat(check) $wns $tns $violations [elapsed]]

check_setup -verbose > $flat(out)/check_setup.rpt
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoints?} [read_text $flat(out)/check_setup.rpt] -> unconstrained
record unconstrained $unconstrained

report_checks -path_delay $flat(side) -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout hier_pins} -digits 1 > $flat(out)/worst_paths.rpt

# ============================================================================
# Partition boundaries
# ============================================================================

# The worst path that enters (in) or leaves (out) each partition. A path that
# leaves and enters the same partition is skipped, since it starts and ends
# inside it.
proc inside {pin inst} {
  return [string match $inst/* [get_full_name $pin]]
}

set crossing_file $flat(out)/crossing_paths.rpt
file delete $crossing_file
foreach {inst cell} $flat(partitions) {
  foreach {direction pin_direction} {in input out output} {
    set pins [get_pins -quiet -filter "direction == $pin_direction" $inst/*]
    set ends [find_timing_paths -through $pins -path_delay $flat(side) \
                -group_path_count 50 -endpoint_path_count 1 -sort_by_slack]
    set found ""
    foreach path_end $ends {
      set start [[[$path_end path] start_path] pin]
      set end [$path_end pin]
      if {[inside $start $inst] != [inside $end $inst]} {
        set found $path_end
        break
      }
    }
    if {$found eq ""} {
      error "flat_timing: no $flat(check) path $direction of $inst"
    }

    set slack [sta::time_sta_ui [$found slack]]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    record crossing $inst $direction $slack $start_name $end_name
    puts [format "%-10s %-3s %8.1f  %s -> %s" $inst $direction $slack $start_name $end_name]

    # report_path_ends keeps the format and fields of the last report_checks
    sta::redirect_file_append_begin $crossing_file
    sta::report_line "$inst $direction"
    sta::report_path_ends [list $found]
    sta::redirect_file_end
  }
}

record seconds [elapsed]
record status done
close $flat(result)
puts "flat timing $flat(mode) $flat(corner) done in [elapsed] s"
