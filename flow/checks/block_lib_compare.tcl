# ============================================================================
# block_lib_compare.tcl
# Flat port figures of cpe_top at the partitions
# ============================================================================

# Settings from block_lib_compare.sh, in one array, since the sourced
# constraints set globals of their own
set cmp(root)     $::env(COMPARE_ROOT)
set cmp(handoff)  $::env(COMPARE_HANDOFF)
set cmp(sdc)      $::env(COMPARE_SDC)
set cmp(corner)   $::env(COMPARE_CORNER)
set cmp(out)      $::env(COMPARE_OUT)
set cmp(started)  [clock milliseconds]

set cmp(partitions) {u_lane0 cpe_lane u_lane1 cpe_lane u_lane2 cpe_lane u_lane3 cpe_lane u_combiner cpe_combiner}

switch $cmp(corner) {
  slow    { set cmp(tag) SS }
  fast    { set cmp(tag) FF }
  default { error "block_lib_compare: corner $cmp(corner) is neither slow nor fast" }
}

file mkdir $cmp(out)
set cmp(result) [open $cmp(out)/figures.txt w]

proc record {args} {
  puts $::cmp(result) [join $args " "]
  flush $::cmp(result)
}

proc elapsed {} {
  return [format "%.1f" [expr {([clock milliseconds] - $::cmp(started)) / 1000.0}]]
}

proc read_text {path} {
  set stream [open $path r]
  set text [read $stream]
  close $stream
  return $text
}

proc need_file {what path} {
  if {![file exists $path]} {
    error "block_lib_compare: no $what ($path)"
  }
  puts "$what: $path"
}

proc ps {seconds} {
  return [format "%.4f" [sta::time_sta_ui $seconds]]
}

record session $cmp(corner) $cmp(tag)

# ============================================================================
# Liberty
# ============================================================================

# Cells as the flat check reads them, the ICG's falling-arc condition dropped
# in a copy
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_$cmp(tag)_nldm_$stamp
  }
}
lappend libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib

set icg_when {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}

suppress_msg 1212
file mkdir $cmp(out)/liberty
foreach lib $libs {
  need_file liberty $lib
  if {[string match *_SEQ_* $lib]} {
    set text [read_text $lib]
    if {[regsub -all $icg_when $text {\1} text]} {
      set lib $cmp(out)/liberty/[file tail $lib]
      set stream [open $lib w]
      puts -nonewline $stream $text
      close $stream
    }
  }
  read_liberty $lib
}

# ============================================================================
# Netlists and parasitics
# ============================================================================

foreach level {cpe_lane cpe_combiner cpe_top} {
  need_file "netlist of $level" $cmp(handoff)/$level/$level.v
  need_file "SPEF of $level" $cmp(handoff)/$level/${level}_$cmp(tag).spef
  read_verilog $cmp(handoff)/$level/$level.v
}
if {![link_design -no_black_boxes cpe_top]} {
  error "block_lib_compare: cpe_top does not link, see the warnings above"
}

foreach {inst cell} $cmp(partitions) {
  set found [get_cells -quiet $inst]
  if {$found eq "" || [get_property $found ref_name] ne $cell} {
    error "block_lib_compare: cpe_top has no instance $inst of $cell"
  }
  if {![get_property $found is_hierarchical]} {
    error "block_lib_compare: $inst is linked to a view of $cell, not to its netlist"
  }
}
record cells [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]

# A partition's SPEF is read once for every copy
proc read_parasitics {} {
  foreach level {cpe_top cpe_lane cpe_combiner} {
    set file $::cmp(handoff)/$level/${level}_$::cmp(tag).spef
    set stream [open $file r]
    set divider ""
    while {[gets $stream line] >= 0 && ![string match {\*D_NET*} $line]} {
      if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    }
    close $stream
    if {$divider eq ""} {
      error "block_lib_compare: $file has no *DIVIDER line"
    }

    sta::set_path_divider $divider
    if {$level eq "cpe_top"} {
      read_spef $file
    } else {
      foreach {inst cell} $::cmp(partitions) {
        if {$cell eq $level} {
          read_spef -path $inst $file
        }
      }
    }
    sta::set_path_divider /
  }
}

read_parasitics

# Drivers without load (dummy tree loads, unused ports) are not counted
report_parasitic_annotation -report_unannotated > $cmp(out)/annotation.rpt
set pattern {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.}
if {![regexp $pattern [read_text $cmp(out)/annotation.rpt] -> listed names partial]} {
  error "block_lib_compare: no count of unannotated drivers in $cmp(out)/annotation.rpt"
}
set unannotated $partial
foreach name [split [string trim $names] \n] {
  set pin [sta::find_pin [string trim $name]]
  if {$pin eq "NULL"} {
    error "block_lib_compare: no pin $name, listed in $cmp(out)/annotation.rpt"
  }
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ![$other is_hierarchical]} {
      incr unannotated
      break
    }
  }
  $pins finish
}
record unannotated $unannotated
puts "read in [elapsed] s"

# ============================================================================
# Constraints
# ============================================================================

foreach {name value} [list SIGNOFF_MODE func SIGNOFF_CORNER $cmp(tag) SIGNOFF_ROLE $cmp(corner)] {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1

# As the block's Liberty is written: no outside driver, and zero port delays
# below in place of the chip's budgets, which sdc.tcl would not let go
foreach command {set_driving_cell set_input_delay set_output_delay} {
  rename $command sdc_$command
  proc $command {args} {}
}
set cmp(here) [pwd]
cd $cmp(root)
source $cmp(sdc)
cd $cmp(here)
foreach command {set_driving_cell set_input_delay set_output_delay} {
  rename $command {}
  rename sdc_$command $command
}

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

read_parasitics

set_clock_uncertainty 0 [all_clocks]
suppress_msg 1010

# ============================================================================
# Ports at the partitions
# ============================================================================

# An input is listed when a register it reaches first lies in a partition,
# an output when the last register before it does. Arcs that func mode's
# constants disable are not followed.
proc partitions_of {pins} {
  set found {}
  foreach pin $pins {
    if {[regexp {^(u_lane[0-9]+|u_combiner)/} [get_full_name $pin] -> inst] && $inst ni $found} {
      lappend found $inst
    }
  }
  return [lsort $found]
}

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set listed_inputs {}
set listed_outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  record port $name $direction
  if {$port in $inputs} {
    set found [partitions_of [sta::get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]]
    if {$found ne ""} {
      lappend listed_inputs $port
    }
  } elseif {$port in $outputs} {
    set found [partitions_of [sta::get_fanin -to $port -startpoints_only -flat -trace_arcs enabled]]
    if {$found ne ""} {
      lappend listed_outputs $port
      record load $name [format "%.4f" [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]]
    }
  } else {
    set found ""
  }
  if {$found ne ""} {
    record listed $name $direction [join $found ,]
  }
}
puts "[llength $listed_inputs] inputs and [llength $listed_outputs] outputs at the partitions, at [elapsed] s"

# ============================================================================
# Figures
# ============================================================================

# Slack of each clock's own paths, the port without delay at the clock's
# edge: setup is the period less the setup slack, hold the hold slack
# negated; clock to output is the period less the setup slack (late) and
# the hold slack (early). A path under a timing exception has another
# reference and gives no figure.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [sta::time_sta_ui [$clock period]]
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs
  set figures {}
  foreach port $listed_inputs {
    foreach edge {rise fall} {
      foreach path_end [find_timing_paths -${edge}_from $port -path_delay min_max \
                          -group_path_count 100000 -endpoint_path_count 1] {
        if {[$path_end is_output_delay] || [$path_end is_path_delay]} continue
        if {[get_name [$path_end target_clk]] ne $name} continue
        set slack [sta::time_sta_ui [$path_end slack]]
        if {[$path_end min_max] eq "max"} {
          set key [list [get_full_name $port] $name setup $edge]
          set value [expr {$period - $slack}]
        } else {
          set key [list [get_full_name $port] $name hold $edge]
          set value [expr {-$slack}]
        }
        if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
          dict set figures $key $value
        }
      }
    }
  }
  foreach port $listed_outputs {
    foreach edge {rise fall} {
      foreach path_end [find_timing_paths -rise_from $clock -${edge}_to $port -path_delay min_max \
                          -group_path_count 1 -endpoint_path_count 1] {
        if {[$path_end is_path_delay] || [get_name [$path_end target_clk]] ne $name} continue
        set slack [sta::time_sta_ui [$path_end slack]]
        if {[$path_end min_max] eq "max"} {
          dict set figures [list [get_full_name $port] $name late $edge] [expr {$period - $slack}]
        } else {
          dict set figures [list [get_full_name $port] $name early $edge] $slack
        }
      }
    }
  }
  dict for {key value} $figures {
    record figure {*}$key [format "%.4f" $value]
  }
  unset_input_delay -clock $clock $inputs
  unset_output_delay -clock $clock $outputs
  puts "$name: [dict size $figures] figures at [elapsed] s"
}

record seconds [elapsed]
record status done
close $cmp(result)
puts "block Liberty comparison $cmp(corner) done in [elapsed] s"
