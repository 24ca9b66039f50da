# ============================================================================
# mac_array_mbist.sdc  Array constraints, memory test mode
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The memory test runs on the functional clocks: the core clock comes from
# clk and the register clock from the register clock gate.
set_case_analysis 0 [get_ports test_mode]

# Scan is off during the memory test, so flops and clock gates take
# functional inputs.
set_case_analysis 0 [get_ports scan_en]

# The memory test runs while mbist_en is high.
set_case_analysis 1 [get_ports mbist_en]

source [file join [file dirname [info script]] mac_array_clk.sdc]
