# ============================================================================
# mac_array_clock_source.sdc  Pin that drives the register clock's port
# ============================================================================

# Output pin of the cell that drives a port, traced back through buffers. The
# net on a port carries the port's name. The register clock is named at this
# pin, the output of the register clock mux, in every mode.
proc port_clock_source {port} {
  set pin [get_pins -of_objects [get_nets $port] -filter "direction == output"]
  while {[regexp {^(BUF|HB)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    set input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
    set pin [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  }
  return $pin
}
