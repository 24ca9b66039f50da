# mac_tile: sign-off limits from the specification
kind = "block"
kit  = "asap7"

# Planned size 26,000 cells; ceiling at twice the estimate
cells = 52000

[limits]
# 3% static drop at 1.25 x virus power is 2.4% at virus power; the tile's share
ir_drop_pct = 0.4

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Core clock, functional and memory BIST
[[timing.clock]]
name           = "clk"
modes          = ["func", "mbist"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift clock, carried on the tile's clk pin
[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline frozen with the RTL: 199.26 x 99.63 um, 2:1 at 54% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 19860
