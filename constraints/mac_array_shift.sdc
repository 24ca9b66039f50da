# ============================================================================
# mac_array_shift.sdc  Array constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift runs on scan_clk: both clock muxes select it, so the core clock, the
# register clock and every tile clock carry it.
set_case_analysis 1 [get_ports test_mode]

# The chains shift, so every flop takes its scan input and every clock gate
# is open.
set_case_analysis 1 [get_ports scan_en]

# The memory test is off while the chains shift, as the mode table says.
set_case_analysis 0 [get_ports mbist_en]

# ----------------------------------------------------------------------------
# Shift clock
# ----------------------------------------------------------------------------
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# The register clock mux passes scan_clk on to the register domain and to
# clk_reg_out. It is named at the mux's output, as clk_reg is in the other
# modes, so that the register port's budget counts from the register
# domain's own registers: counted from the mean of all registers on
# scan_clk, mostly the tiles', the register block's read data left the
# port 105.4 ps ahead of that mean at SS (run A12). clk_reg_out stays a
# forwarded clock in this mode as in the others. No transfer uses it here.
source [file join [file dirname [info script]] mac_array_clock_source.sdc]
set register_clock_pin [port_clock_source clk_reg_out]
create_generated_clock -name scan_clk_reg -source [get_ports scan_clk] -divide_by 1 \
  $register_clock_pin
create_generated_clock -name scan_clk_out -source $register_clock_pin \
  -master_clock scan_clk_reg -divide_by 1 [get_ports clk_reg_out]

source [file join [file dirname [info script]] mac_array_common.sdc]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Every synchronous port, the scan ports included, gets half the shift period
# outside, counted from the mean clock arrival at its registers.
source /opt/signoff/sdc.tcl
set shift_edge [at_mean_arrival scan_clk]

set shift_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready scan_in*}]
set_input_delay  {*}$shift_edge -max 5000 $shift_inputs
set_input_delay  {*}$shift_edge -min 0    $shift_inputs

set shift_outputs [get_ports -filter "direction == output" \
  {s_axis_tready m_axis_t* scan_out* mbist_done mbist_fail}]
set_output_delay {*}$shift_edge -max 5000 $shift_outputs
set_output_delay {*}$shift_edge -min 0    $shift_outputs

# The register port and the interrupt count from the register domain's
# registers, which take the shift clock behind the register clock mux.
set register_edge    [at_mean_arrival scan_clk_reg]
set register_inputs  [get_ports -filter "direction == input"  s_axil_*]
set register_outputs [get_ports -filter "direction == output" {s_axil_* irq}]
set_input_delay  {*}$register_edge -max 5000 $register_inputs
set_input_delay  {*}$register_edge -min 0    $register_inputs
set_output_delay {*}$register_edge -max 5000 $register_outputs
set_output_delay {*}$register_edge -min 0    $register_outputs
