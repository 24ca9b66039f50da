# ============================================================================
# mac_array_clk.sdc  Array clocks and port budgets on the core clock
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]

# ----------------------------------------------------------------------------
# Register clock
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] mac_array_clock_source.sdc]

# clk_reg is every second pulse of the core clock, passed by the register
# clock gate, and is created on the output of the register clock mux.
set register_clock_pin [port_clock_source clk_reg_out]
create_generated_clock -name clk_reg -source [get_ports clk] -edges {1 2 5} \
  $register_clock_pin

# The register clock leaves on clk_reg_out, and the AXI4-Lite master runs on
# it. The port budgets below count from this pin.
create_generated_clock -name clk_reg_out -source $register_clock_pin \
  -master_clock clk_reg -divide_by 1 [get_ports clk_reg_out]

source [file join [file dirname [info script]] mac_array_common.sdc]

# ----------------------------------------------------------------------------
# Stream ports
# ----------------------------------------------------------------------------
# Both streams count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

set stream_in_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_input_delay  {*}$core_edge -max 500 $stream_in_inputs
set_input_delay  {*}$core_edge -min 0   $stream_in_inputs
set_output_delay {*}$core_edge -max 500 [get_ports s_axis_tready]
set_output_delay {*}$core_edge -min 0   [get_ports s_axis_tready]

set stream_out_outputs [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_edge -max 550 $stream_out_outputs
set_output_delay {*}$core_edge -min 0   $stream_out_outputs
set_input_delay  {*}$core_edge -max 550 [get_ports m_axis_tready]
set_input_delay  {*}$core_edge -min 0   [get_ports m_axis_tready]

# ----------------------------------------------------------------------------
# AXI4-Lite port and interrupt
# ----------------------------------------------------------------------------
set register_inputs  [get_ports -filter "direction == input"  s_axil_*]
set register_outputs [get_ports -filter "direction == output" {s_axil_* irq}]
set_input_delay  -clock clk_reg_out -max 800 $register_inputs
set_input_delay  -clock clk_reg_out -min 0   $register_inputs
set_output_delay -clock clk_reg_out -max 800 $register_outputs
set_output_delay -clock clk_reg_out -min 0   $register_outputs

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------
# Scan ports carry nothing while scan_en is low, and the memory test results
# are levels that the tester reads after the run. They get a token outside
# share, which leaves the chain links into and out of the tiles most of the
# cycle.
set test_inputs  [get_ports scan_in*]
set test_outputs [get_ports {scan_out* mbist_done mbist_fail}]
set_input_delay  {*}$core_edge -max 100 $test_inputs
set_input_delay  {*}$core_edge -min 0   $test_inputs
set_output_delay {*}$core_edge -max 100 $test_outputs
set_output_delay {*}$core_edge -min 0   $test_outputs
