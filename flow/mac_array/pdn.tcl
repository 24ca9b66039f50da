# ============================================================================
# pdn.tcl  Array power grid: spine straps, M7 bridges, M8/M9 mesh
# ============================================================================

# ----------------------------------------------------------------------------
# Ties
# ----------------------------------------------------------------------------
# The tie fanout repair puts each tie beside its load. Beside a register
# seeded in the spine it stands off the rows, where the grid check finds its
# rail unconnected, so the ties are left to global placement.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]] && [$inst isPlaced]} {
    $inst setPlacementStatus NONE
  }
}

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top layer resistance
# ----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops the grid analysis
# (PSM-0021). These are the extraction rules' values at minimum width.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1

# ----------------------------------------------------------------------------
# Bump lattice
# ----------------------------------------------------------------------------
# The modelled bumps stand on a square lattice centred on the die, one for
# each bump pitch square of it, counted to the nearest whole, so that each
# rail has a bump for every two squares. The mesh is aligned to the lattice
# so that every pad covers two M9 and two M8 straps of its own net.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set die       [$block getDieArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set bump_columns [expr {round($die_width / $bump_pitch)}]
set bump_rows    [expr {round($die_height / $bump_pitch)}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2.0}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2.0}]

# ----------------------------------------------------------------------------
# Mesh sizes
# ----------------------------------------------------------------------------
# VDD and VSS straps alternate every half pitch, VDD a quarter pitch below
# or west of each bump centre and VSS a quarter pitch above or east of it.
# 1.6 um straps every 10 um give each rail 2.5 ohm a square on M8 and M9.
# With 20 um pads, 1.5 W/mm2 in the tiles drops about 0.5% between bumps
# and 1.1% in the die corners, against the top's share of 2.0%.
set mesh_width   1.600
set mesh_pitch   10.000
set mesh_spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]
set bridge_width 0.544
set bridge_pitch 10.000

# pdngen starts each pitch with the VSS strap and counts the offset from the
# core origin to that strap's centre.
set core [$block getCoreArea]
proc mesh_offset {bump_origin core_origin} {
  global mesh_pitch
  set offset [expr {fmod($bump_origin + $mesh_pitch / 4.0 - $core_origin, $mesh_pitch)}]
  return [format %.3f [expr {$offset < 0 ? $offset + $mesh_pitch : $offset}]]
}
set x_offset [mesh_offset $bump_x0 [expr {double([$core xMin]) / $dbu}]]
set y_offset [mesh_offset $bump_y0 [expr {double([$core yMin]) / $dbu}]]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails and M5/M6 straps as in the tile serve the spine and channel rows.
# Upright M7 straps run over the tiles and the spine. Over a tile each one
# meets every M6 strap of its net, whatever the tile's orientation, and the
# M8/M9 mesh above feeds them. The M9 straps are the array's supply pins,
# where the bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $bridge_width \
  -spacing [expr {$bridge_pitch / 2.0 - $bridge_width}] -pitch $bridge_pitch \
  -offset $x_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $y_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $x_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The stock V6 arrays stand 34 nm apart against a rule of 45 nm, and the
# stock V8 arrays break the layout checks, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# A tile's supply pins are its M6 straps. The M7 straps that cross them drop
# V6 onto every one of their own net.
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
