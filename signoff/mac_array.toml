# ============================================================================
# mac_array.toml  Sign-off configuration of the array top
# ============================================================================
include = ["signoff/mac_array.limits.toml", "flow/mac_array/power_sources.toml"]
design  = "design.json"
# The array holds about 223,000 instances with its tiles, and the DRC of its
# merged GDS was still running after 60 minutes in run A7.
patience = 4

# Views of the routed tile. The early check in CI reads the placed tile's.
[vars]
tile_views = "build/mac_tile/final"

# Static IR is judged on the power virus, over the window in which its
# layer runs (specification 9.2). Each SRAM counts with the kit model's own
# power, 2.8 mW at TT on the virus, which is above the 1.5 mW that the
# specification counts: power.macro_mw would add to it, not replace it.
[power]
workload = "test=virus"
from_ns  = "virus_start_ns"
to_ns    = "virus_end_ns"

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

# In shift the register clock mux passes scan_clk on to the register
# domain under its own name, so that the register port counts from the
# register domain's registers as in the other modes.
[[timing.clock]]
name           = "scan_clk_reg"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# In shift the register clock mux passes scan_clk on to clk_reg_out, which
# stays a forwarded clock there under its own name.
[[timing.clock]]
name           = "scan_clk_out"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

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
# ports and ties scan_out low. Functional comparisons hold scan_en at 0, and
# the tiles' scan inputs, which the array's chains drive, at 0.
[[inserted]]
hold   = { scan_en = 0, "mac_tile/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after global placement, through the tiles' own chains; a tile reads its scan inputs only while scan_en is 1, so the comparison holds them at 0"

# AXI4-Lite signals that the register port does not use
[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp*", "s_axil_rresp*"]
reason = "every register access completes with OKAY (Interface 5.1)"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awprot*", "s_axil_arprot*"]
reason = "registers are whole 32-bit words, so the two low address bits select nothing, and protection is ignored (Interface 5.1)"

# Reset pins, each into its own three-stage synchronizer (Specification 3.1)
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_clock_reset.u_core_reset_sync.stage_1"]
modes  = ["func", "mbist"]
reason = "asynchronous core reset into its synchronizer on the core clock"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_clock_reset.u_reg_reset_sync.stage_1"]
modes  = ["func", "mbist"]
reason = "asynchronous register reset into its synchronizer on the core clock"

# A stuck SRAM cell in the model, which the clean MBIST of the mbist run reports
[[fault]]
patch = "tests/faults/sram_stuck_bit.patch"
fails = "bench:run/test=mbist,mbist_fault,mbist_repeat"
