# ============================================================================
# mac_array_tile_clock_late.tcl  Bad timing case: tile 5 clocked 250 ps late
# ============================================================================

# The clock wire from the top's driver to each first clock cell inside
# tile 5 is given 250 ps.
set tile_clock [sta::find_pin {gen_tile[5].u_tile/clk}]
set clock_net  [get_nets -of_objects $tile_clock]
set late_loads {}
foreach pin [sta::net_load_pins $clock_net] {
  if {[string first {gen_tile[5].u_tile/} [get_full_name $pin]] == 0} {
    lappend late_loads $pin
  }
}
set_assigned_delay -net -from [sta::net_driver_pins $clock_net] -to $late_loads 250
