# ============================================================================
# place_repair.tcl
# Setup repair on the legal placement
# ============================================================================

# The stock flow leaves setup to the tree step. Repairing here, on ideal
# clocks, lets the tree start from a placement that meets, and shows the
# placed slack that the floorplan was sized for.
estimate_parasitics -placement
repair_timing_helper -setup

detailed_placement
optimize_mirroring
utl::info FLW 981 "place_repair: placement violations [check_placement -verbose]"
estimate_parasitics -placement

# Buffers that placement and repair added have no supply connection until
# the stock flow's routing stage, so they are connected here
global_connect
