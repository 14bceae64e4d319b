# ============================================================================
# write_abstract.tcl
# Abstract LEF of the placed partition for the top's floorplan
# ============================================================================

read_db $::env(RESULTS_DIR)/3_place.odb

# Every layer that holds a shape is blocked whole, so the top routes over
# the partition on M7 only and reaches its pins from the channels
write_abstract_lef -bloat_occupied_layers $::env(WORK_HOME)/$::env(DESIGN_NAME).lef
