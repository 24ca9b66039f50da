// ============================================================================
// idle_power.vlt  Verilator settings of the netlist power simulation
// ============================================================================

`verilator_config

// Activity is taken from the nets of the netlists. Pins get it from their
// nets afterwards, so the cell models carry no trace.
tracing_off -file "*cells.v"
tracing_off -file "*ICGx2_ASAP7_75t_L.v"
tracing_off -file "*fakeram_256x64.v"
