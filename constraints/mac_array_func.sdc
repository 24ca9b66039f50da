# ============================================================================
# mac_array_func.sdc  Array constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional operation: the core clock comes from clk and the register clock
# from the register clock gate.
set_case_analysis 0 [get_ports test_mode]

# Scan is off in operation, so flops and clock gates take functional inputs.
set_case_analysis 0 [get_ports scan_en]

# The memory test is off in operation.
set_case_analysis 0 [get_ports mbist_en]

source [file join [file dirname [info script]] mac_array_clk.sdc]
