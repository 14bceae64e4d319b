# ============================================================================
# cpe_top.toml
# Sign-off configuration of the assembled block
# ============================================================================

include = "signoff/cpe_top.limits.toml"
design  = "designs/cpe_top.json"
patience = 4

[files]
synth = "build/cpe_top/results/asap7/cpe_top/base/1_2_yosys.v"
odb   = "build/cpe_top/results/asap7/cpe_top/base/6_final.odb"
gds   = "build/cpe_top/results/asap7/cpe_top/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/cpe_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cpe_top_shift.sdc"]

# Hardened partitions and macros
[[macro]]
name = "cpe_lane"
lef  = "build/views/cpe_lane.lef"
gds  = "build/cpe_lane/results/asap7/cpe_lane/base/6_final.gds"
lib  = { slow = "build/views/cpe_lane_slow.lib", typical = "build/views/cpe_lane_typical.lib", fast = "build/views/cpe_lane_fast.lib" }

[[macro]]
name = "cpe_combiner"
lef  = "build/views/cpe_combiner.lef"
gds  = "build/cpe_combiner/results/asap7/cpe_combiner/base/6_final.gds"
lib  = { slow = "build/views/cpe_combiner_slow.lib", typical = "build/views/cpe_combiner_typical.lib", fast = "build/views/cpe_combiner_fast.lib" }

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# Crossings
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "asynchronous resets, synchronized on both edges in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.*", "u_reg_core.*"]
reason = "four-phase register handshake, request and acknowledge levels"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.*", "u_reg_core.*"]
reason = "access fields and read data are held while the handshake levels cross"

# Scan is added by the flow after synthesis
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
