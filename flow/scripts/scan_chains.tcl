# ============================================================================
# scan_chains.tcl
# Scan chain stitching by name or location
# ============================================================================

namespace eval scan_chains {
  variable chain_count 2
  variable band_height 2.7
  variable out_buffer  BUFx2_ASAP7_75t_L

  proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
      }
    }
    return $flops
  }

  proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Halves by name, each in name order
  proc order_by_name {flops} {
    set named {}
    foreach flop $flops {
      lappend named [list [$flop getName] $flop]
    }
    set sorted {}
    foreach pair [lsort -dictionary -index 0 $named] {
      lappend sorted [lindex $pair 1]
    }
    set half [expr {([llength $sorted] + 1) / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  }

  # West and east halves, each walked in a serpentine over horizontal bands
  # from the south
  proc order_by_location {flops} {
    variable band_height
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    set band [expr {int($band_height * $dbu)}]

    set placed {}
    foreach flop $flops {
      lassign [center $flop] x y
      lappend placed [list $x $y $flop]
    }
    set by_x [lsort -integer -index 0 $placed]
    set half [expr {([llength $by_x] + 1) / 2}]

    set chains {}
    foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] {
      set keyed {}
      foreach item $part {
        lassign $item x y flop
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $flop]
      }
      set chain {}
      foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend chain [lindex $item 2]
      }
      lappend chains $chain
    }
    return $chains
  }

  proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 911 "scan_chains: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      $bterm connect $net
    }
    return $net
  }

  proc output_net {flop} {
    set iterm [$flop findITerm QN]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_qn"]
      $iterm connect $net
    }
    return $net
  }

  # The scan output gets its own buffer, so that the port never loads a
  # functional net. Whatever tied the port low before is removed.
  proc drive_output {index net last} {
    variable out_buffer
    set block [ord::get_db_block]
    set port  [port_net "scan_out\[$index\]"]
    set name  "scan_out_buffer_$index"

    set buffer [$block findInst $name]
    if {$buffer eq "NULL"} {
      foreach iterm [$port getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          $iterm disconnect
          set used 0
          foreach other [$driver getITerms] {
            if {[$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL"} {
              set used 1
            }
          }
          if {!$used} {
            odb::dbInst_destroy $driver
          }
        }
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $out_buffer] $name]
      [$buffer findITerm Y] connect $port
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net

    if {[$last isPlaced]} {
      lassign [center $last] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
  }

  # A chain never ends on the first stage of a synchronizer
  proc keep_sync_inside {chain} {
    set last [lindex $chain end]
    if {[llength $chain] > 1 && [regexp {sync.*stage1} [$last getName]]} {
      set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
    }
    return $chain
  }

  proc stitch {mode} {
    variable chain_count
    set flops [scan_flops]
    if {[llength $flops] < $chain_count} {
      utl::error FLW 912 "scan_chains: [llength $flops] scan flops"
    }
    set chains [order_by_$mode $flops]

    set lengths {}
    for {set index 0} {$index < $chain_count} {incr index} {
      set chain [keep_sync_inside [lindex $chains $index]]
      set net [port_net "scan_in\[$index\]"]
      foreach flop $chain {
        set input [$flop findITerm SI]
        if {[$input getNet] ne "NULL"} {
          $input disconnect
        }
        $input connect $net
        set net [output_net $flop]
      }
      drive_output $index $net [lindex $chain end]
      lappend lengths [llength $chain]
    }
    utl::info FLW 913 "scan_chains: stitched by $mode, chain lengths [join $lengths { and }]"
  }
}
