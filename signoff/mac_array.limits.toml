# mac_array: sign-off limits from the specification
kind = "block"
kit  = "asap7"

# Planned size of the top's own logic 15,000 cells; ceiling at twice the estimate
cells = 30000

[limits]
# 3% static drop at 1.25 x virus power is 2.4% at virus power; the top's share
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Core clock
[[timing.clock]]
name           = "clk"
modes          = ["func", "mbist"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

# Register clock, divided by 2 from clk
[[timing.clock]]
name           = "clk_reg"
modes          = ["func", "mbist"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.030]

# Register clock forwarded to the AXI4-Lite master
[[timing.clock]]
name           = "clk_reg_out"
modes          = ["func", "mbist"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.030]

# Scan shift clock
[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Stream in, both directions
[[timing.port]]
name      = "s_axis_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Stream out, both directions
[[timing.port]]
name      = "m_axis_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# AXI4-Lite register port and interrupt, timed from the forwarded clock at its pin
[[timing.port]]
name      = "s_axil_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.8]
output_ns = [0.0, 0.8]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10
against   = "pin"

[[timing.port]]
name      = "irq"
modes     = ["func", "mbist"]
output_ns = [0.0, 0.8]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10
against   = "pin"

# Every other port, clocks included
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Sustained workload: the stated layer within 30,000 cycles
[[goal]]
figure = "bench_layer_cycles"
max    = 30000

# Outline frozen with the RTL: 837.648 x 247.320 um, four tiles on each side of the spine, channels at most 12 um
[[goal]]
figure = "die_area_um2"
max    = 207200
