# ============================================================================
# cpe_combiner.toml
# Sign-off configuration of the cpe_combiner partition
# ============================================================================

include = "signoff/cpe_combiner.limits.toml"
design = "designs/cpe_combiner.json"

[files]
synth = "build/cpe_combiner/results/asap7/cpe_combiner/base/1_2_yosys.v"
odb   = "build/cpe_combiner/results/asap7/cpe_combiner/eco/6_final.odb"
gds   = "build/cpe_combiner/results/asap7/cpe_combiner/eco/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/cpe_combiner_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cpe_combiner_shift.sdc"]

# Port budgets. Every partition port is registered on both sides, and the top
# takes 56% of the period on its side (Fellah-CPE Partition Floorplan,
# section 4). Scan ports get 40%, as at the top.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 10

[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 56.0]
output_pct = [0.0, 56.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 10

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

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
