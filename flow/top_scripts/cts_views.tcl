# ============================================================================
# cts_views.tcl
# The partitions' clock latency from their slow timing views, and the top
# flops' clock arrivals
# ============================================================================

# The tree stage (cts_post.tcl) and the ECO round's clock balance
# (flow/cpe_top/eco_pre_repair.tcl) both hang each partition's clock pin by
# the latency that the partition's own view gives, against the arrivals of
# the top's own flops.

namespace eval top_views {
  # Midway between the slow view's min and max clock tree path of clk_core,
  # in ps
  proc latency {master} {
    foreach path $::env(SLOW_LIB_FILES) {
      if {![string match *${master}*.lib $path]} {
        continue
      }
      set file [open $path]
      set text [read $file]
      close $file
      set values {}
      foreach kind {min max} {
        if {[regexp "timing_type : ${kind}_clock_tree_path;\[^\}\]*?values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
          lappend values $value
        }
      }
      if {[llength $values] == 2} {
        return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
      }
    }
    utl::error FLW 982 "top_views: no clock tree latency for $master in the slow views"
  }

  # Clock arrival of every clk_core register, by its timing name, in ps
  proc arrivals {} {
    set found {}
    foreach pin [all_registers -clock clk_core -clock_pins] {
      dict set found [get_full_name [get_cells -of_objects $pin]] [get_property $pin arrival_max_rise]
    }
    return $found
  }
}
