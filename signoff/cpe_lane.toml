# ============================================================================
# cpe_lane.toml
# Sign-off configuration of the cpe_lane partition
# ============================================================================

include = "signoff/cpe_lane.limits.toml"
design = "designs/cpe_lane.json"

[files]
synth = "build/cpe_lane/results/asap7/cpe_lane/base/1_2_yosys.v"
odb   = "build/cpe_lane/results/asap7/cpe_lane/base/6_final.odb"
gds   = "build/cpe_lane/results/asap7/cpe_lane/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/cpe_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cpe_lane_shift.sdc"]

# Macros
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Scan is added by the flow after synthesis
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# The bench runs the whole block, so it needs the combiner's macro too
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]
