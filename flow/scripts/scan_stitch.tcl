# ============================================================================
# scan_stitch.tcl
# Restitches the scan chains by placed location
# ============================================================================

source [file join [file dirname [info script]] scan_chains.tcl]
scan_chains::stitch location
