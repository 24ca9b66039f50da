# ============================================================================
# pdn.tcl  Tile power grid, M1 to M6
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Supply pins are the M6 straps, so the top can join them with upright M7
# straps whether a tile is placed as drawn or mirrored.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 pairs every 2.7 um: a row that ends at an SRAM's halo is fed from one
# side only, and at 5.4 um such stubs beside the SRAM band dropped 3.5 mV
# (0.49%) against 1.8 mV in the open rows (run T6, sign-off IR map).
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The kit's V4 and V5 arrays keep 34 nm between cuts, which meets the deck's
# 33 nm, so they need no -cut_pitch. V6 is the top's, at 45 nm.
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The SRAM supply pins are full-width M4 bars. The core M5 straps pass over
# each SRAM and drop V4 onto every bar they cross.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}
