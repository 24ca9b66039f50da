# ============================================================================
# mac_array.toml  Sign-off configuration of the array top
# ============================================================================
include = ["signoff/mac_array.limits.toml", "flow/mac_array/power_sources.toml"]
design  = "design.json"

# Views of the routed tile. The early check in CI reads the placed tile's.
[vars]
tile_views = "build/mac_tile/final"

[files]
synth = "build/mac_array/1_synth.v"
odb   = "build/mac_array/6_final.odb"
gds   = "build/mac_array/6_final.gds"

# Modes, main one first
[[mode]]
name = "func"
sdc  = ["constraints/mac_array_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mac_array_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mac_array_mbist.sdc"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "mac_tile"
lef  = "$tile_views/mac_tile.lef"
gds  = "build/mac_tile/6_final.gds"
lib  = { slow = "$tile_views/mac_tile_ss.lib", typical = "$tile_views/mac_tile_tt.lib", fast = "$tile_views/mac_tile_ff.lib" }

# Test ports carry nothing in operation and get a token budget there
[[timing.port]]
name      = "scan_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name      = "mbist_*"
modes     = ["func", "mbist"]
output_ns = [0.0, 0.1]

# Scan shift at 100 MHz: half the period outside on every synchronous port
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan is stitched by the flow after placement; the RTL only declares the
# ports and ties scan_out low. Functional comparisons hold scan_en at 0.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after global placement"
