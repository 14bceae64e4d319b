# ============================================================================
# scan_stitch.tcl
# Stitches the top's scan chains by placed location
# ============================================================================

source $::env(TOP_SCRIPTS)/scan.tcl
top_scan::stitch
