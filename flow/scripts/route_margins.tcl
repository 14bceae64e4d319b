# ============================================================================
# route_margins.tcl
# Setup margin of the global-route repair
# ============================================================================

# Extracted wires read slower than the global route's estimate. The first
# routed combiner missed setup by 12 ps on egress_tready paths at sign-off,
# which the repair here had judged met.
set ::env(SETUP_SLACK_MARGIN) 20
