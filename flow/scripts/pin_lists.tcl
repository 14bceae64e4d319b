# ============================================================================
# pin_lists.tcl
# Port name lists and edge spans for pin placement
# ============================================================================

namespace eval pin_lists {

  # Names of the ports given, each bus bit by bit from bit 0. A name that
  # matches no port is an error.
  proc expand {names} {
    set block [ord::get_db_block]
    set found {}
    foreach name $names {
      if {[$block findBTerm $name] ne "NULL"} {
        lappend found $name
        continue
      }
      set bits {}
      foreach bterm [$block getBTerms] {
        if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> base bit] && $base eq $name} {
          lappend bits [list $bit [$bterm getName]]
        }
      }
      if {![llength $bits]} {
        utl::error FLW 941 "pin_lists: no port $name"
      }
      foreach pair [lsort -integer -index 0 $bits] {
        lappend found [lindex $pair 1]
      }
    }
    return $found
  }

  # Bits lo to hi of one bus
  proc slice {name lo hi} {
    set found {}
    for {set bit $lo} {$bit <= $hi} {incr bit} {
      lappend found "$name\[$bit\]"
    }
    return $found
  }

  proc die {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set box   [$block getDieArea]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                 [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }

  proc constrain {edge from to names} {
    set_io_pin_constraint -region [format "%s:%.3f-%.3f" $edge $from $to] \
      -pin_names $names -group -order
  }
}
