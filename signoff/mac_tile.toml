# ============================================================================
# mac_tile.toml  Sign-off configuration of the MAC tile
# ============================================================================
include = "signoff/mac_tile.limits.toml"
design  = "designs/mac_tile.json"


# Static IR is judged on the power virus, over the window in which its
# layer runs (specification 9.2). Each SRAM counts with the kit model's own
# power, 2.8 mW at TT on the virus, which is above the 1.5 mW that the
# specification counts: power.macro_mw would add to it, not replace it.
[power]
workload = "test=virus"
from_ns  = "virus_start_ns"
to_ns    = "virus_end_ns"

[files]
synth = "build/mac_tile/1_synth.v"
odb   = "build/mac_tile/6_final.odb"
gds   = "build/mac_tile/6_final.gds"

# Modes, main one first
[[mode]]
name = "func"
sdc  = ["constraints/mac_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mac_tile_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mac_tile_mbist.sdc"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Tile port budgets, derived in the tile constraints: inputs leave a top
# register at the tile pair, outputs come straight from tile flops.
[[timing.port]]
name       = "*"
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 10
input_pct  = [0, 40]
output_pct = [0, 50]

# Scan is stitched by the flow after placement; the RTL only declares the
# ports and ties scan_out low. Functional comparisons hold scan_en at 0.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after global placement"
