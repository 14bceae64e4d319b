# ============================================================================
# cts_pre.tcl
# Clock wire model and partition clock pins before the tree
# ============================================================================

# The platform models clock wires at 51 ohm/um, and the tree runs on M5
set_wire_rc -clock -layer M5

# Balanced against the partitions' insertion delay, the tree builder padded
# the whole register tree by up to 170 ps and left the clock-gated branches
# early, which cost setup at the gates' enables and hold between branches.
# The partitions' clock pins are taken off here, the tree is built for the
# top's own sinks, and each partition is hung afterwards on the trunk net
# whose arrival plus the partition's own latency meets the top's flops.
set ::partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk_core]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  lappend ::partition_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
utl::info FLW 981 "cts_pre: [llength $::partition_clock_pins] partition clock pins held off the tree"
