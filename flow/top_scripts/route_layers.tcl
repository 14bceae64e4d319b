# ============================================================================
# route_layers.tcl
# The top's global route: the repair's margins
# ============================================================================

source [file join [file dirname [info script]] .. scripts route_margins.tcl]

# Run 7c's global-route repair met the slew limit with a margin of 20%, yet
# 34 pins read over it once routed (up to 978 ps against 320 ps). The top's
# repair after its global route keeps 40%.
set ::env(SLEW_MARGIN) 40
