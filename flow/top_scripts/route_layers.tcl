# ============================================================================
# route_layers.tcl
# The top's global route: M8 resistance and the repair's margins
# ============================================================================

# The top routes signals on M8 over the partitions (config.mk). The
# platform gives M8 no resistance, so the global route's parasitics take
# the kit's extraction rules' value per um of a minimum-width wire.
set_layer_rc -layer M8 -resistance 8.4e-3

source [file join [file dirname [info script]] .. scripts route_margins.tcl]

# Run 7c's global-route repair met the slew limit with a margin of 20%, yet
# 34 pins read over it once routed (up to 978 ps against 320 ps). The top's
# repair after its global route keeps 40%.
set ::env(SLEW_MARGIN) 40
