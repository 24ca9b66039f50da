# ============================================================================
# mac_tile_shift.sdc  Tile constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# The top feeds scan_clk to the tile's clk pin in shift.
create_clock -name scan_clk -period 10000 [get_ports clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The chains shift, so every flop takes its scan input and every clock gate
# is open.
set_case_analysis 1 [get_ports scan_en]

# The memory test is off while the chains shift, as the mode table says.
set_case_analysis 0 [get_ports mbist_en]

source [file join [file dirname [info script]] mac_tile_common.sdc]
