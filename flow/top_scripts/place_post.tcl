# ============================================================================
# place_post.tcl
# After global placement: the record slice's move, then the scan chains
# ============================================================================

source $::env(TOP_SCRIPTS)/place_slices.tcl
source $::env(TOP_SCRIPTS)/scan_stitch.tcl
