# ============================================================================
# cts_pre.tcl
# Clock wire model and macro clock pins before the tree
# ============================================================================

# The platform models clock wires at 51 ohm/um, and the tree runs on M5
set_wire_rc -clock -layer M5

# The tree builder would give the macros a tree of their own, clocked well
# apart from the flops. Their clock pins are taken off here and hung on the
# register tree afterwards.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match *clk [[$iterm getMTerm] getName]]} {
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 961 "cts_pre: [llength $::macro_clock_pins] macro clock pins held off the tree"
