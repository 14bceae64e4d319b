# ============================================================================
# scan.tcl
# cpe_top scan flops, one chain per clock domain
# ============================================================================

namespace eval top_scan {
  # Chain index of each clock port
  variable chains {clk_core 10 clk_reg 11}
  variable out_buffer BUFx2_ASAP7_75t_L

  # The clock port behind a flop, through buffers and clock gates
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

  proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 711 "top_scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      $bterm connect $net
    }
    return $net
  }

  proc qn_net {flop} {
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_qn"]
      $iterm connect $net
    }
    return $net
  }

  # Every flop becomes its scan twin under its own name. SI takes the flop's
  # own output until the chains are stitched by location.
  proc swap {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [port_net scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
          utl::error FLW 712 "top_scan: [$inst getName] ([$master getName]) has no scan twin"
        }
        continue
      }
      set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
      if {$twin eq "NULL"} {
        utl::error FLW 713 "top_scan: no SDFHx${size}_ASAP7_75t_$vt"
      }
      set name [$inst getName]
      set nets {}
      foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
      }
      odb::dbInst_destroy $inst
      set flop [odb::dbInst_create $block $twin $name]
      dict for {pin net} $nets {
        if {$net ne "NULL"} {
          [$flop findITerm $pin] connect $net
        }
      }
      [$flop findITerm SE] connect $enable
      [$flop findITerm SI] connect [qn_net $flop]
      incr swapped
    }
    utl::info FLW 714 "top_scan: $swapped flops replaced by SDFH"
  }

  # The port's old driver (a tie cell) goes, and a buffer of its own drives it
  proc drive_output {index net last} {
    variable out_buffer
    set block [ord::get_db_block]
    set port [port_net "scan_out\[$index\]"]
    foreach iterm [$port getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        set loads 0
        foreach other [$driver getITerms] {
          if {[$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL"} {
            incr loads
          }
        }
        if {!$loads} {
          odb::dbInst_destroy $driver
        }
      }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $out_buffer] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
  }

  # Each domain's flops in a serpentine over 2.7 um bands from the south
  proc stitch {} {
    variable chains
    set block [ord::get_db_block]
    set band [expr {int(2.7 * [$block getDbUnitsPerMicron])}]
    set members {}
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        dict lappend members [domain $inst] [list $row [expr {$row % 2 ? -$x : $x}] $inst]
      }
    }
    set lengths {}
    dict for {clock index} $chains {
      if {![dict exists $members $clock]} {
        utl::error FLW 715 "top_scan: no flops on $clock"
      }
      set chain {}
      foreach item [lsort -integer -index 0 [lsort -integer -index 1 [dict get $members $clock]]] {
        lappend chain [lindex $item 2]
      }

      # A chain never ends on a synchronizer's first stage
      if {[regexp {sync.*stage1} [[lindex $chain end] getName]]} {
        set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
      }

      set net [port_net "scan_in\[$index\]"]
      foreach flop $chain {
        set input [$flop findITerm SI]
        $input disconnect
        $input connect $net
        set net [qn_net $flop]
      }
      drive_output $index $net [lindex $chain end]
      lappend lengths "$clock [llength $chain]"
    }
    set strays [expr {[llength [dict keys $members]] - [dict size $chains]}]
    if {$strays > 0} {
      utl::error FLW 716 "top_scan: flops on clocks outside the chains: [dict keys $members]"
    }
    utl::info FLW 717 "top_scan: chains stitched by location, [join $lengths {, }]"
  }
}
