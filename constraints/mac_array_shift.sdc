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

# The register clock mux passes scan_clk on to clk_reg_out, which stays a
# forwarded clock in this mode as in the others. No transfer uses it here.
create_generated_clock -name scan_clk_out -source [get_ports scan_clk] -divide_by 1 \
  [get_ports clk_reg_out]

source [file join [file dirname [info script]] mac_array_common.sdc]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Every synchronous port, the scan ports included, gets half the shift period
# outside, counted from the mean clock arrival at its registers.
source /opt/signoff/sdc.tcl
set shift_edge [at_mean_arrival scan_clk]

set shift_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready scan_in*}]
set shift_inputs [concat $shift_inputs [get_ports -filter "direction == input" s_axil_*]]
set_input_delay  {*}$shift_edge -max 5000 $shift_inputs
set_input_delay  {*}$shift_edge -min 0    $shift_inputs

set shift_outputs [get_ports -filter "direction == output" \
  {s_axis_tready m_axis_t* s_axil_* irq scan_out* mbist_done mbist_fail}]
set_output_delay {*}$shift_edge -max 5000 $shift_outputs
set_output_delay {*}$shift_edge -min 0    $shift_outputs
