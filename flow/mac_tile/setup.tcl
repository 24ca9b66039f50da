# ============================================================================
# setup.tcl  Settings of the MAC tile by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set design_name          mac_tile
set blackbox_modules     {}
set synchronizer_modules {reset_sync bit_sync}
set clock_period_ps      1000

set macro_lefs           [list $sram_lef]
set macro_liberty(ss)    [list $sram_liberty]
set macro_liberty(tt)    [list $sram_liberty]
set macro_liberty(ff)    [list $sram_liberty]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set core_utilization     0.54
set min_routing_layer    M2
set max_routing_layer    M6
set min_clock_layer      M4
set pin_layer            M5
set macro_halo           2.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_enable_port     scan_en
set scan_in_ports        {scan_in[0] scan_in[1]}
set scan_out_ports       {scan_out[0] scan_out[1]}
set scan_column_width    5.0

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
set place_density        0.60

# The tile port budgets give an output the clock to output of a flop by its
# pin: run T8 had mbist_done leave 654 ps after the clock reached the tile.
set output_register_reach_um 10.0
# Run T7 repaired to a setup margin of 0 and ended 7.9 ps short after
# routing (2.1 ps in sign-off), and its 10% slew margin left 8 pins of one
# 82-load net 1.9 ps over the FF limit: both repairs keep more margin here.
set setup_margin_ps      20
set slew_margin_pct      20
