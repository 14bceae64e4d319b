# ============================================================================
# scan_swap.tcl
# Swaps the top's flops for scan flops
# ============================================================================

source $::env(TOP_SCRIPTS)/scan.tcl
top_scan::swap
