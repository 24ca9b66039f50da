# ============================================================================
# floorplan.tcl  Tile outline, SRAM row and south-edge pins
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The outline was fixed at RTL freeze from the first scan netlist, at the
# starting utilization on a die twice as wide as it is high (specification
# section 8.1). A strip of rows below the core keeps the power straps clear of
# the south pins, and one row above it keeps the top rail and its vias inside
# the die.
set srams [find_macros $sram_master]
if {[llength $srams] != 6} {
  utl::error FLW 20 "expected 6 SRAMs, found [llength $srams]"
}
set sram_master_db [[lindex $srams 0] getMaster]
set sram_width     [expr {double([$sram_master_db getWidth]) / $dbu}]
set sram_height    [expr {double([$sram_master_db getHeight]) / $dbu}]

set row_height  0.270
set pin_strip   [expr {4 * $row_height}]
set top_strip   $row_height
set die_width   199.260
set die_height  99.630
set core_top    [expr {$die_height - $top_strip}]
set cell_area   [cell_area_um2]
set core_area   [expr {$die_width * ($core_top - $pin_strip)}]
utl::info FLW 21 [format "scan netlist %.1f um2, outline %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $die_width $die_height \
  [expr {100.0 * ($cell_area + 6 * $sram_width * $sram_height) / $core_area}]]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 $pin_strip $die_width $core_top]
source $make_tracks_tcl
set_layers

# ----------------------------------------------------------------------------
# SRAM row
# ----------------------------------------------------------------------------
# Pairs stand back to back along the north edge, west to east: weights 0/1,
# activations 0/1, weights 2/3. The pins of the kit's SRAM are on its west
# edge, so the east SRAM of each pair is mirrored to face east. The gaps are
# sized by the pin edges that face them: each inner gap serves two pin
# edges and gets twice an outer gap.
set sram_pairs {
  {u_wsram_0 u_wsram_1}
  {u_asram_0 u_asram_1}
  {u_wsram_2 u_wsram_3}
}
set outer_gap  [expr {($die_width - 6 * $sram_width) / 6.0}]
set inner_gap  [expr {2.0 * $outer_gap}]
set site_width 0.054
set sram_y     [expr {$core_top - $sram_height}]
set pair_x     $outer_gap
foreach pair $sram_pairs {
  set x [expr {round($pair_x / $site_width) * $site_width}]
  foreach wrapper $pair orientation {R0 MY} {
    set found [find_macros $sram_master "*$wrapper.*"]
    if {[llength $found] != 1} {
      utl::error FLW 22 "expected one SRAM in $wrapper, found [llength $found]"
    }
    place_macro -macro_name [[lindex $found 0] getName] -location [list $x $sram_y] \
      -orientation $orientation -exact
    [lindex $found 0] setPlacementStatus FIRM
    set x [expr {$x + $sram_width}]
  }
  set pair_x [expr {$pair_x + 2 * $sram_width + $inner_gap}]
}
utl::info FLW 23 [format "SRAM gaps: outer %.2f um, inner %.2f um" $outer_gap $inner_gap]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every port is on the south edge, which faces the spine. The load bus takes
# the west half and the result, credit and test ports the east half, each
# bus in bit order. The clock sits at the middle of the edge.
set pin_groups {
  load    {rst_n load_valid load_type* load_data*}
  results {result_valid result_last result_user* result_data*}
  credits {result_request result_credit act_credit busy}
  test    {scan_en scan_in* scan_out* mbist_en mbist_done mbist_fail*}
}
set clock_port clk

proc bit_key {name} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    return [list $base $bit]
  }
  return [list $name -1]
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set placed [list $clock_port]
set ordered {}
foreach {group patterns} $pin_groups {
  foreach pattern $patterns {
    set matches {}
    foreach port $ports {
      if {[string match $pattern $port] && $port ni $placed} {
        lappend matches [bit_key $port]
      }
    }
    foreach entry [lsort -integer -index 1 $matches] {
      set port [lindex $entry 0]
      if {[lindex $entry 1] >= 0} {
        set port "[lindex $entry 0]\[[lindex $entry 1]\]"
      }
      dict lappend ordered $group $port
      lappend placed $port
    }
  }
}
foreach port $ports {
  if {$port ni $placed} {
    utl::error FLW 24 "port $port belongs to no pin group"
  }
}

# Pins sit on M5 tracks, spread evenly over each half of the edge. The
# placer reports each pin that it moves onto the die edge, which is wanted.
suppress_message PPL 70
set track_offset 0.012
set track_pitch  0.048
set pin_depth    0.192
set clock_clear  2.0
set middle [expr {$die_width / 2.0}]
proc place_pin_row {names from to} {
  global track_offset track_pitch pin_depth pin_layer
  set step [expr {($to - $from) / double([llength $names])}]
  set x [expr {$from + $step / 2.0}]
  foreach name $names {
    set track_x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer $pin_layer -location [list $track_x 0] \
      -pin_size [list 0.024 $pin_depth] -force_to_die_boundary -placed_status
    set x [expr {$x + $step}]
  }
}
set east_names [concat [dict get $ordered results] [dict get $ordered credits] [dict get $ordered test]]
place_pin_row [dict get $ordered load] 1.0 [expr {$middle - $clock_clear}]
place_pin_row [list $clock_port] [expr {$middle - 0.024}] [expr {$middle + 0.024}]
place_pin_row $east_names [expr {$middle + $clock_clear}] [expr {$die_width - 1.0}]
