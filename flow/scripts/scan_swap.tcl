# ============================================================================
# scan_swap.tcl
# Swaps every flop for its scan twin
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_swap: port scan_en has no net"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# SDFH has the pins of DFFHQN plus SE and SI, so each flop is rebuilt under
# its own name rather than swapped in place
set swapped 0
set others  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend others "$name ([$master getName])"
    }
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 902 "scan_swap: no SDFHx${size}_ASAP7_75t_$vt for $name"
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  $flop setDoNotTouch $dont_touch
  incr swapped
}

if {[llength $others]} {
  utl::error FLW 903 "scan_swap: flops without a scan twin: [join $others {, }]"
}

# ----------------------------------------------------------------------------
# Provisional chains
# ----------------------------------------------------------------------------

# Chains in name order until placement gives locations, so that no scan
# input floats in between
source [file join [file dirname [info script]] scan_chains.tcl]
scan_chains::stitch name

utl::info FLW 904 "scan_swap: $swapped flops replaced by SDFH"
