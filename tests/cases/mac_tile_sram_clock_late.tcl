# ============================================================================
# mac_tile_sram_clock_late.tcl  Bad skew case: one SRAM clocked 150 ps late
# ============================================================================

# The wire from its own clock buffer to the clock pin of weight SRAM 0 is
# given 150 ps.
set sram_clock [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] \
                  -filter "lib_pin_name == clk"]
set sram_clock [lsearch -inline -glob [lmap pin $sram_clock {get_full_name $pin}] *u_wsram_0*]
set clock_net  [get_nets -of_objects [sta::find_pin $sram_clock]]
set_assigned_delay -net -from [sta::net_driver_pins $clock_net] -to [sta::find_pin $sram_clock] 150
