# ============================================================================
# scan.tcl
# cpe_top scan flops, one chain per clock domain
# ============================================================================

source $::env(TOP_SCRIPTS)/regions.tcl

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

  # The order in which a chain runs through the regions, each with the axis
  # along which it goes and the sense. The regions are the clock tree's
  # (regions.tcl), with the strip cut at the row channel's mid-line. The
  # channels form a grid with four junctions of odd degree (the strip's and
  # col_l1's ends at the row channel and the south channel, col_u's north
  # end, col_l2's south end), so a chain that runs each channel once needs
  # one hop: the south channel between col_l1 and col_l2 (116 um) is run
  # back along its length. The chain starts at the strip's middle and ends
  # at the combiner's north-west corner.
  variable route {
    strip_s y - south_w x + col_l1  y + row_w   x - strip_n y + north_0 x +
    col_u   y - row_c   x + col_l2  y - south_c x - south_e x + east    y +
    row_e   x - egress  y + north_c x -
  }
  variable band_um 2.7
  # A link longer than this gets a buffer beside its driving flop, so that
  # the flop's functional net does not carry the link's wire
  variable link_um 25.0

  proc regions_of {block} {
    set regions [top_regions::boxes $block]
    lassign [dict get $regions strip] x0 y0 x1 y1
    lassign [dict get $regions row_w] rx0 ry0 rx1 ry1
    set middle [expr {($ry0 + $ry1) / 2}]
    dict unset regions strip
    dict set regions strip_s [list $x0 $y0 $x1 $middle]
    dict set regions strip_n [list $x0 $middle $x1 $y1]
    return $regions
  }

  # One region's flops in a serpentine over bands across its axis, the
  # first band beginning at the end nearer the point (x, y)
  proc serpentine {members axis sense x y} {
    variable band_um
    set band [expr {int($band_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
    if {![llength $members]} {
      return {}
    }
    set items {}
    foreach inst $members {
      lassign [$inst getLocation] ix iy
      if {$axis eq "x"} {
        set along $ix
        set across $iy
      } else {
        set along $iy
        set across $ix
      }
      if {$sense eq "-"} {
        set along [expr {-$along}]
      }
      lappend items [list [expr {$along / $band}] $across $inst]
    }
    set items [lsort -integer -index 0 [lsort -integer -index 1 $items]]
    # The first band's flop nearest the point decides the first direction
    set first [lindex $items 0 0]
    set low ""
    set high ""
    foreach item $items {
      if {[lindex $item 0] != $first} {
        break
      }
      if {$low eq ""} {
        set low [lindex $item 2]
      }
      set high [lindex $item 2]
    }
    set flip [expr {[distance $high $x $y] < [distance $low $x $y] ? 1 : 0}]
    set chain {}
    set bands [dict create]
    foreach item $items {
      dict lappend bands [lindex $item 0] [lindex $item 2]
    }
    set count $flip
    dict for {index flops} $bands {
      if {$count % 2} {
        set flops [lreverse $flops]
      }
      lappend chain {*}$flops
      incr count
    }
    return $chain
  }

  proc distance {inst x y} {
    lassign [$inst getLocation] ix iy
    return [expr {abs($ix - $x) + abs($iy - $y)}]
  }

  # Each domain's flops region by region along the route
  proc stitch {} {
    variable chains
    variable route
    variable link_um
    variable out_buffer
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set regions [regions_of $block]
    set route_names {}
    foreach {name axis sense} $route {
      if {![dict exists $regions $name]} {
        utl::error FLW 718 "top_scan: no region $name"
      }
      lappend route_names $name
    }
    if {[llength $route_names] != [dict size $regions]} {
      utl::error FLW 719 "top_scan: the route misses a region of [dict keys $regions]"
    }
    set members {}
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        dict lappend members [domain $inst] [list [top_regions::nearest $regions $x $y] $inst]
      }
    }
    set lengths {}
    set links 0
    dict for {clock index} $chains {
      if {![dict exists $members $clock]} {
        utl::error FLW 715 "top_scan: no flops on $clock"
      }
      set by_region {}
      foreach item [dict get $members $clock] {
        dict lappend by_region [lindex $item 0] [lindex $item 1]
      }
      # The chain begins where the scan-in port stands
      set port [[port_net "scan_in\[$index\]"] getBTerms]
      lassign [[lindex $port 0] getFirstPinLocation] found x y
      set chain {}
      foreach {name axis sense} $route {
        if {![dict exists $by_region $name]} {
          continue
        }
        set part [serpentine [dict get $by_region $name] $axis $sense $x $y]
        lappend chain {*}$part
        lassign [[lindex $part end] getLocation] x y
      }

      # A chain never ends on a synchronizer's first stage
      if {[regexp {sync.*stage1} [[lindex $chain end] getName]]} {
        set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
      }

      set net [port_net "scan_in\[$index\]"]
      set previous ""
      foreach flop $chain {
        set input [$flop findITerm SI]
        $input disconnect
        if {$previous ne "" && [distance $previous {*}[$flop getLocation]] > $link_um * $units} {
          set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $out_buffer] \
            "scan_link_buffer_${index}_$links"]
          set link [odb::dbNet_create $block "scan_link_${index}_$links"]
          [$buffer findITerm A] connect $net
          [$buffer findITerm Y] connect $link
          $buffer setLocation {*}[$previous getLocation]
          $buffer setPlacementStatus PLACED
          set net $link
          incr links
        }
        $input connect $net
        set net [qn_net $flop]
        set previous $flop
      }
      drive_output $index $net [lindex $chain end]
      lappend lengths "$clock [llength $chain]"
    }
    set strays [expr {[llength [dict keys $members]] - [dict size $chains]}]
    if {$strays > 0} {
      utl::error FLW 716 "top_scan: flops on clocks outside the chains: [dict keys $members]"
    }
    utl::info FLW 717 "top_scan: chains stitched region by region, [join $lengths {, }], $links link buffers"
  }
}
