# ============================================================================
# cpe_combiner.toml
# Sign-off configuration of the cpe_combiner partition
# ============================================================================

include = "signoff/cpe_combiner.limits.toml"
design = "designs/cpe_combiner.json"

[files]
synth = "build/cpe_combiner/results/asap7/cpe_combiner/base/1_2_yosys.v"
odb   = "build/cpe_combiner/results/asap7/cpe_combiner/base/6_final.odb"
gds   = "build/cpe_combiner/results/asap7/cpe_combiner/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/cpe_combiner_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cpe_combiner_shift.sdc"]

# Macros
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# Scan is added by the flow after synthesis
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# The bench runs the whole block, so it needs the lanes' macro too
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]
