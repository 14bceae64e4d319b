# ============================================================================
# cts_pre.tcl
# Clock wire model before the top's tree
# ============================================================================

# The platform models clock wires at 51 ohm/um, and the tree runs on M5.
# The partitions' clock pins stay on the tree, which balances the top's
# flops against the insertion delay that the partitions' views give.
set_wire_rc -clock -layer M5
