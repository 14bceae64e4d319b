# ============================================================================
# flat_block_lib.tcl
# Timing figures of cpe_top's Liberty from flat timing
# ============================================================================

# Settings from flat_block_lib.sh, in one array, since the sourced
# constraints set globals of their own
set block(root)     $::env(BLOCK_LIB_ROOT)
set block(handoff)  $::env(BLOCK_LIB_HANDOFF)
set block(corner)   $::env(BLOCK_LIB_CORNER)
set block(library)  $::env(BLOCK_LIB_LIBRARY)
set block(sdc)      $::env(BLOCK_LIB_SDC)
set block(work)     $::env(BLOCK_LIB_WORK)
set block(started)  [clock milliseconds]

set block(partitions) {u_lane0 cpe_lane u_lane1 cpe_lane u_lane2 cpe_lane u_lane3 cpe_lane u_combiner cpe_combiner}

switch $block(corner) {
  slow    { set block(tag) SS }
  typical { set block(tag) TT }
  fast    { set block(tag) FF }
  default { error "flat_block_lib: corner $block(corner) is not slow, typical or fast" }
}

file mkdir $block(work)
set block(figures) [open $block(work)/figures.txt w]

proc record {args} {
  puts $::block(figures) [join $args " "]
  flush $::block(figures)
}

proc elapsed {} {
  return [format "%.1f" [expr {([clock milliseconds] - $::block(started)) / 1000.0}]]
}

proc read_text {path} {
  set stream [open $path r]
  set text [read $stream]
  close $stream
  return $text
}

proc need_file {what path} {
  if {![file exists $path]} {
    error "flat_block_lib: no $what ($path)"
  }
  puts "$what: $path"
}

proc ps {seconds} {
  return [format "%.4f" [sta::time_sta_ui $seconds]]
}

record session $block(corner) $block(tag) $block(library)

# ============================================================================
# Liberty
# ============================================================================

# Cells as the flat check reads them, the ICG's falling-arc condition dropped
# in a copy
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_$block(tag)_nldm_$stamp
  }
}
lappend libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib

set icg_when {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}

suppress_msg 1212
file mkdir $block(work)/liberty
foreach lib $libs {
  need_file liberty $lib
  if {[string match *_SEQ_* $lib]} {
    set text [read_text $lib]
    if {[regsub -all $icg_when $text {\1} text]} {
      set lib $block(work)/liberty/[file tail $lib]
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
  need_file "netlist of $level" $block(handoff)/$level/$level.v
  read_verilog $block(handoff)/$level/$level.v
}
if {![link_design -no_black_boxes cpe_top]} {
  error "flat_block_lib: cpe_top does not link, see the warnings above"
}

foreach {inst cell} $block(partitions) {
  set found [get_cells -quiet $inst]
  if {$found eq "" || [get_property $found ref_name] ne $cell} {
    error "flat_block_lib: cpe_top has no instance $inst of $cell"
  }
  if {![get_property $found is_hierarchical]} {
    error "flat_block_lib: $inst is linked to a view of $cell, not to its netlist"
  }
}
record cells [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]

# ============================================================================
# Parasitics
# ============================================================================

foreach level {cpe_top cpe_lane cpe_combiner} {
  need_file "SPEF of $level" $block(handoff)/$level/${level}_$block(tag).spef
}

# The top's SPEF ends at the partitions' pins, and a partition's SPEF is read
# once for every copy
proc read_parasitics {} {
  foreach level {cpe_top cpe_lane cpe_combiner} {
    set file $::block(handoff)/$level/${level}_$::block(tag).spef
    set stream [open $file r]
    set divider ""
    while {[gets $stream line] >= 0 && ![string match {\*D_NET*} $line]} {
      if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    }
    close $stream
    if {$divider eq ""} {
      error "flat_block_lib: $file has no *DIVIDER line"
    }

    sta::set_path_divider $divider
    if {$level eq "cpe_top"} {
      read_spef $file
    } else {
      foreach {inst cell} $::block(partitions) {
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
report_parasitic_annotation -report_unannotated > $block(work)/annotation.rpt
set pattern {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.}
if {![regexp $pattern [read_text $block(work)/annotation.rpt] -> listed names partial]} {
  error "flat_block_lib: no count of unannotated drivers in $block(work)/annotation.rpt"
}
set unannotated $partial
foreach name [split [string trim $names] \n] {
  set pin [sta::find_pin [string trim $name]]
  if {$pin eq "NULL"} {
    error "flat_block_lib: no pin $name, listed in $block(work)/annotation.rpt"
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
if {$unannotated > 0} {
  error "flat_block_lib: $unannotated drivers with loads lack parasitics, see $block(work)/annotation.rpt"
}
record unannotated 0
puts "read in [elapsed] s"

# ============================================================================
# Constraints
# ============================================================================

foreach {name value} [list SIGNOFF_MODE func SIGNOFF_CORNER $block(tag) SIGNOFF_ROLE $block(corner)] {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1

# The outside driver stays out of the arcs, as in block_views.tcl. The port
# budgets are the chip's and the ports take zero delays below; sdc.tcl would
# refuse to replace a budget that names a reference pin, so they are not set.
foreach command {set_driving_cell set_input_delay set_output_delay} {
  rename $command sdc_$command
  proc $command {args} {}
}
set block(here) [pwd]
cd $block(root)
source $block(sdc)
cd $block(here)
foreach command {set_driving_cell set_input_delay set_output_delay} {
  rename $command {}
  rename sdc_$command $command
}

# The SRAMs have typical views only, and their 10% derate comes from the
# partitions' own constraints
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

# The chip adds its own uncertainty to the block's arcs
set_clock_uncertainty 0 [all_clocks]

suppress_msg 1010
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

set signoff_loads {}
foreach port $outputs {
  lappend signoff_loads [format "%.4f" [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]]
}
set signoff_loads [lsort -real -unique $signoff_loads]
record signoff_load {*}$signoff_loads

# ============================================================================
# Setup and hold at the inputs
# ============================================================================

# Each input starts at the edge of one clock at a time, without delay. The
# margin is the one write_timing_model computes, here with the derates
# applied: data less clock latency plus the check for setup, the reverse for
# hold, the largest of the path ends at that clock. The search is held to the
# input's fanout, which makes it several times faster.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set_input_delay 0 -clock $clock $inputs
  set margins {}
  foreach port $inputs {
    set fanout [sta::get_fanout -from $port -endpoints_only -flat -trace_arcs all]
    if {$fanout eq ""} continue
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_from $port -to $fanout -path_delay min_max \
                  -group_path_count [llength $fanout] -endpoint_path_count 1]
      foreach path_end $ends {
        if {[$path_end is_output_delay] || [get_name [$path_end target_clk]] ne $name} continue
        set data [$path_end data_arrival_time]
        set latency [$path_end target_clk_delay]
        set check [$path_end margin]
        if {[$path_end min_max] eq "max"} {
          set kind setup
          set margin [expr {$data - $latency + $check}]
        } else {
          set kind hold
          set margin [expr {$latency - $data + $check}]
        }
        set key [list [get_full_name $port] $name $kind $edge]
        if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
          dict set margins $key $margin
        }
      }
    }
  }
  dict for {key margin} $margins {
    record check {*}$key [ps $margin]
  }
  unset_input_delay -clock $clock $inputs
  puts "$name: [dict size $margins] input margins at [elapsed] s"
}

# ============================================================================
# Timing model
# ============================================================================

# write_timing_model sets the session's derates aside while it times, as it
# does the port delays and loads, so its arcs carry none. It gives the cell,
# its pins and the tables' load axes; flat_block_lib.py puts the figures of
# this session into its arcs.
write_timing_model -library_name $block(library) $block(work)/raw.lib
puts "timing model written at [elapsed] s"

# ============================================================================
# Clock to output
# ============================================================================

# Every load of the model's tables, and the sign-off load, is put on every
# output in turn. The arrival of the late and of the early path from each
# clock's rising edge is the clock-to-output delay.
set loads $signoff_loads
foreach axis [regexp -all -inline {index_1\("[^"]*"\)} [read_text $block(work)/raw.lib]] {
  regexp {"([^"]*)"} $axis -> values
  foreach value [split $values ,] {
    lappend loads [format "%.4f" [string trim $value]]
  }
}
set loads [lsort -real -unique $loads]
record loads {*}$loads

foreach clock [all_clocks] {
  set_output_delay 0 -clock $clock -add_delay $outputs
}

# The nets' reduced models keep the load they were made with: below it a
# smaller load leaves the delay as it was. The SPEF is read again at every
# load, as sign-off would read it with that load.
foreach load $loads {
  set_load $load $outputs
  read_parasitics
  set count 0
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach port $outputs {
      set port_name [get_full_name $port]
      foreach edge {rise fall} {
        set ends [find_timing_paths -rise_from $clock -${edge}_to $port -path_delay min_max \
                    -group_path_count 1 -endpoint_path_count 1]
        foreach path_end $ends {
          if {[get_name [$path_end target_clk]] ne $name} continue
          if {[$path_end min_max] eq "max"} {
            set side late
            set slew [get_property $port slew_max_$edge]
          } else {
            set side early
            set slew [get_property $port slew_min_$edge]
          }
          record delay $port_name $name $side $edge $load [ps [$path_end data_arrival_time]]
          record slew $port_name $name $side $edge $load [format "%.4f" $slew]
          incr count
        }
      }
    }
  }
  puts "$load fF: $count output delays at [elapsed] s"
}

record seconds [elapsed]
record status done
close $block(figures)
puts "flat block Liberty figures $block(corner) done in [elapsed] s"
