# ============================================================================
# floorplan.tcl  Array outline, tile rows, spine guides and pins
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set row_height 0.270
set site_width 0.054

proc on_sites {value} {
  global site_width
  return [expr {round($value / $site_width) * $site_width}]
}

proc on_rows {value} {
  global row_height
  return [expr {round($value / $row_height) * $row_height}]
}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
set tiles [find_macros $tile_master]
if {[llength $tiles] != 2 * $tiles_per_row} {
  utl::error FLW 40 "expected [expr {2 * $tiles_per_row}] tiles, found [llength $tiles]"
}
set tile_master_db [[lindex $tiles 0] getMaster]
set tile_width     [expr {double([$tile_master_db getWidth]) / $dbu}]
set tile_height    [expr {double([$tile_master_db getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Two rows of tiles face the spine. Every tile origin lies on both the site
# grid and the M5 track grid, so that the tiles' M5 pins stay on the top's
# tracks. The column pitch is therefore a multiple of 0.432 um, and the west
# channel too. The spine and the north and south channels are whole rows.
set tile_grid      0.432
set column_pitch   [expr {round(($tile_width + $tile_channel) / $tile_grid) * $tile_grid}]
set column_channel [expr {$column_pitch - $tile_width}]
set west_channel   [expr {max(1, round($tile_channel / $tile_grid)) * $tile_grid}]
set row_channel    [on_rows $edge_channel]
set spine          [on_rows $spine_height]
foreach {name width} [list column $column_channel west $west_channel edge $row_channel] {
  if {$width > $max_channel} {
    utl::error FLW 45 [format "%s channel %.3f um is wider than %.1f um" $name $width $max_channel]
  }
}

set die_width  [format %.3f [expr {$west_channel + $tiles_per_row * $column_pitch}]]
set die_height [format %.3f [expr {2.0 * ($tile_height + $row_channel) + $spine}]]
set spine_low  [expr {$row_channel + $tile_height}]
set spine_high [expr {$spine_low + $spine}]
utl::info FLW 41 [format "tile %.3f x %.3f um, die %.3f x %.3f um, spine %.3f to %.3f um" \
  $tile_width $tile_height $die_width $die_height $spine_low $spine_high]
utl::info FLW 46 [format "channels: west %.3f, between tiles and east %.3f, north and south %.3f um" \
  $west_channel $column_channel $row_channel]

# Four rows along every die edge stay free of cells, which keeps the pins'
# approach clear.
set core_margin [expr {4 * $row_height}]
initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $make_tracks_tcl
set_layers

# ----------------------------------------------------------------------------
# Tile rows
# ----------------------------------------------------------------------------
# Tiles 0 to 3 form the north row, west to east, placed as drawn with their
# pin edge down on the spine. Tiles 4 to 7 form the south row, mirrored about
# the x axis, so that their pin edge faces up onto the spine.
foreach tile $tiles {
  if {![regexp {gen_tile\\?\[([0-9]+)\\?\]} [$tile getName] -> index]} {
    utl::error FLW 42 "no tile index in [$tile getName]"
  }
  set column [expr {$index % $tiles_per_row}]
  set x [expr {$west_channel + $column * $column_pitch}]
  if {$index < $tiles_per_row} {
    set y $spine_high
    set orientation R0
  } else {
    set y $row_channel
    set orientation MX
  }
  place_macro -macro_name [$tile getName] -location [list [format %.3f $x] [format %.3f $y]] \
    -orientation $orientation -exact
  $tile setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Spine guides
# ----------------------------------------------------------------------------
# The registers of each module start in their part of the spine: the
# stream-in parser, scheduler, trackers and register block at the west end,
# clocks, resets and test control at the middle, the result arbiter, result
# FIFO and stream-out port at the east end, and each tile pair's load bus
# and result bus stages under that pair.
# Only registers keep their module's name after synthesis, with the
# brackets of generate blocks escaped, so the logic between them cannot be
# fenced with them. A fence would also keep every other cell out of the
# spine. The registers are therefore only seeded, spread evenly over their
# part, and global placement starts from there.
proc guide_members {patterns} {
  global block
  set members {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend members $inst
        break
      }
    }
  }
  return $members
}

# Spine length that a module group needs at the placement density, counting
# as much unnamed logic again as its registers
proc guide_length {members} {
  global dbu place_density spine
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return [expr {2.0 * $area / $place_density / $spine}]
}

# Seeds stand on the spine's rows clear of the tiles' keep-outs, in each
# row's orientation, so that their rails meet the grid before placement
# legalizes them.
set spine_rows {}
foreach row [$block getRows] {
  set row_y [[$row getBBox] yMin]
  if {$row_y >= round(($spine_low + $macro_halo) * $dbu)
      && [[$row getBBox] yMax] <= round(($spine_high - $macro_halo) * $dbu)} {
    lappend spine_rows [list $row_y [$row getOrient]]
  }
}
set spine_rows [lsort -integer -index 0 -unique $spine_rows]

proc seed_guide {name x_low x_high members} {
  global dbu spine spine_rows site_width core_margin die_width
  set count [llength $members]
  if {$count == 0} {
    utl::warn FLW 44 "guide $name has no registers"
    return
  }
  set columns [expr {max(1, int(ceil(sqrt($count * ($x_high - $x_low) / $spine))))}]
  set rows    [expr {int(ceil(double($count) / $columns))}]
  set index 0
  foreach inst $members {
    set x [expr {$x_low + ($index % $columns + 0.5) * ($x_high - $x_low) / $columns}]
    # A seed at the die's edge would stand past the row ends.
    set x [expr {min(max($x, $core_margin),
      $die_width - $core_margin - $site_width - double([[$inst getMaster] getWidth]) / $dbu)}]
    set row [lindex $spine_rows [expr {int(($index / $columns + 0.5) * [llength $spine_rows] / $rows)}]]
    $inst setOrient [lindex $row 1]
    $inst setLocation [expr {round(round($x / $site_width) * $site_width * $dbu)}] [lindex $row 0]
    $inst setPlacementStatus PLACED
    incr index
  }
  utl::info FLW 43 [format "guide %-7s %6.1f to %6.1f um, %5d registers" \
    $name $x_low $x_high $count]
}

# ----------------------------------------------------------------------------
# West pin field
# ----------------------------------------------------------------------------
# The stream input and the register port enter over the spine's height on
# the west edge, 375 pins on M4 and M6. A strip of the spine along
# them holds no cells, so that their wires can reach the stream registers
# behind it and the hold cells added on those inputs find room there. On
# A21 the placer packed 112 of the 256 stream input registers within 8 um
# of the edge, and 376 of the 601 violations that the ECO's route left lay
# there.
# It covers the spine's rows clear of the tiles' keep-outs, which the taps
# stage leaves whole, and not their end caps.
set pin_field_depth [on_sites 8.0]
set end_cap_width   [expr {double([[[ord::get_db] findMaster $tap_cell] getWidth]) / $dbu}]
odb::dbBlockage_create $block [expr {round(($core_margin + $end_cap_width) * $dbu)}] \
  [lindex $spine_rows 0 0] [expr {round($pin_field_depth * $dbu)}] \
  [expr {[lindex $spine_rows end 0] + round($row_height * $dbu)}]

# The stream gate's enable registers for accepted beats and for the busy
# flags of each end start at their end.
set west_members [guide_members {
  u_stream_in.* stream_enable_beat_q* stream_enable_west_q* u_parser.* u_scheduler.*
  u_tile_tracker.* u_job_tracker.* u_reg_block.* u_event_hold.*
}]
set west_end [expr {max($west_channel + $tile_width / 2.0, [guide_length $west_members])}]
seed_guide west $pin_field_depth [on_sites [expr {$pin_field_depth + $west_end}]] $west_members

# The core reset reaches every register of the array and the clock gate
# enables at the east end, so its synchronizer sits at the middle of the
# spine with the clock root and the test control, whose ports enter there.
# From the west end it missed the east enables by 90 ps.
set centre_members [guide_members {u_clock_reset.* u_test_control.*}]
set centre_half [expr {max($column_channel, [guide_length $centre_members]) / 2.0}]
set die_middle  [expr {$die_width / 2.0}]
seed_guide centre [on_sites [expr {$die_middle - $centre_half}]] \
  [on_sites [expr {$die_middle + $centre_half}]] $centre_members

set east_members [guide_members {
  u_result_arbiter.* u_result_fifo.* u_stream_out.* stream_enable_east_q*
}]
set east_end [expr {$die_width - max($column_channel + $tile_width / 4.0, [guide_length $east_members])}]
seed_guide east [on_sites $east_end] $die_width $east_members

# The load bus registers are packed arrays with one slice for each pair, so
# each register goes to the pair of its bit index. The result bus keeps its
# stages in a generate block for each pair, and the status of tiles t and
# t + 4 is registered at pair t.
proc pair_slices {prefix} {
  global block tiles_per_row
  set arrays {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp "^$prefix\\.(\\w+)\\\[(\\d+)\\\]" $name -> array index]} {
      dict lappend arrays $array [list $index $inst]
    }
  }
  set slices {}
  dict for {array entries} $arrays {
    set width [expr {([lindex [lsort -integer -index 0 $entries] end 0] + 1) / $tiles_per_row}]
    foreach entry $entries {
      dict lappend slices [expr {[lindex $entry 0] / $width}] [lindex $entry 1]
    }
  }
  return $slices
}

# A request stage i of pair p stands at pair p + i and a credit stage i at
# the east pair less i, as the RTL pipelines them. Seeded with their own
# pair, they pulled the arbiter from the east end to the middle of the
# west half, and with it the last beat stage's registers, which split that
# stage's clock gate in two.
set load_slices [pair_slices u_load_bus]
set result_slices {}
foreach inst [guide_members {u_result_bus.gen_pair*}] {
  set name [string map {\\ {}} [$inst getName]]
  regexp {^u_result_bus\.gen_pair\[(\d+)\]} $name -> pair
  if {[regexp {request_stage(\[(\d+)\])?} $name -> - stage]} {
    set pair [expr {$pair + ($stage eq {} ? 0 : $stage)}]
  } elseif {[regexp {credit_stage(\[(\d+)\])?} $name -> - stage]} {
    set pair [expr {$tiles_per_row - 1 - ($stage eq {} ? 0 : $stage)}]
  }
  dict lappend result_slices $pair $inst
}
for {set pair 0} {$pair < $tiles_per_row} {incr pair} {
  set south [expr {$pair + $tiles_per_row}]
  set members [guide_members [list \
    "u_result_bus.stage_valid\\\[$pair\\\]*" "u_result_bus.pair_active\\\[$pair\\\]*" \
    "u_result_bus.act_credit\\\[$pair\\\]*" "u_result_bus.act_credit\\\[$south\\\]*"]]
  foreach slices [list $result_slices $load_slices] {
    if {[dict exists $slices $pair]} {
      set members [concat $members [dict get $slices $pair]]
    }
  }
  set x_low [expr {$west_channel + $pair * $column_pitch}]
  seed_guide pair_$pair $x_low [expr {$x_low + $tile_width}] $members
  dict set pair_members $pair $members
}

# Anchors
# Free seeds did not hold. At the tree stage of run A10 the result arbiter,
# the result bus request stages, the load bus slices of pair 2 and part of
# the stream-out port stood beside the stream gate a quarter of the way
# along the spine, and the core reset synchronizer at the west pins: the
# reset reached the east gates 180 ps late, tile 7's result_valid crossed
# the spine twice on its way to the pair 3 stage gate (-98.9 ps), and
# m_axis_tready ran back to packet_sent (-52.3 ps). The core reset
# synchronizer and the test control at the centre, and the registers of
# each pair and of the arbiter, hold their seeds through global placement
# (FIRM), and are legalized with the rest. The stream-out port stays free:
# anchored in a grid over the east end, its data registers took
# m_axis_tready through 16 levels of fanout (-187.9 ps at A11's second
# tree).
# The register reset synchronizer belongs beside the register block, which
# it resets. The register clock divider stays free: anchored at the centre
# it put the register domain's tree 400 um from its registers (latency
# 1,159 ps at A11's first tree, which set the array's target), and
# anchored at the register block it stopped global placement's timing
# repair with an assertion in the timer (Signal 6, A11's third try). The
# result FIFO and the rest of the west end stay free.
proc anchor {members} {
  foreach inst $members {
    $inst setPlacementStatus FIRM
  }
  return [llength $members]
}
set anchored [anchor [guide_members {
  u_clock_reset.core_history* u_clock_reset.core_rst_last* u_clock_reset.stretch_count*
  u_clock_reset.u_core_reset_sync.* u_test_control.*
}]]
incr anchored [anchor [guide_members {u_result_arbiter.*}]]

# Register reset at the centre of the register block's seeds
set register_x 0
set register_y 0
set register_members [guide_members {u_reg_block.*}]
foreach inst $register_members {
  lassign [$inst getLocation] x y
  incr register_x $x
  incr register_y $y
}
set register_x [expr {$register_x / [llength $register_members]}]
set register_y [expr {$register_y / [llength $register_members]}]
set register_clocking [guide_members {
  u_clock_reset.reg_logic_rst_n* u_clock_reset.u_reg_reset_sync.*
}]
set row_pitch [expr {[lindex $spine_rows 1 0] - [lindex $spine_rows 0 0]}]
set row_index [expr {int(double($register_y - [lindex $spine_rows 0 0]) / $row_pitch)}]
set row [lindex $spine_rows [expr {min(max($row_index, 0), [llength $spine_rows] - 1)}]]
foreach inst $register_clocking {
  $inst setOrient [lindex $row 1]
  $inst setLocation [expr {round(round($register_x / $dbu / $site_width) * $site_width * $dbu)}] [lindex $row 0]
  set register_x [expr {$register_x + round(2.0 * $dbu)}]
}
incr anchored [anchor $register_clocking]
for {set pair 0} {$pair < $tiles_per_row} {incr pair} {
  incr anchored [anchor [dict get $pair_members $pair]]
}
utl::info FLW 45 "$anchored seeded registers anchored"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Stream in, AXI4-Lite and the resets enter on the west edge and stream out
# leaves on the east edge, both within the spine's height. The clock enters
# at the centre of the south edge, in the channel that carries its trunk up
# to the spine, and the test ports sit beside it in the same channel.
proc port_names {patterns} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set west_ports [port_names {s_axis_* s_axil_* irq clk_reg_out rst_n reg_rst_n}]
set east_ports [port_names {m_axis_*}]
set south_ports [port_names {scan_clk test_mode scan_en mbist_* scan_in* scan_out*}]

# The central channel lies between the second and third tile columns. The
# clock pin stands on the M5 track nearest its middle.
set channel_high [expr {$west_channel + $tiles_per_row / 2 * $column_pitch}]
set channel_low  [expr {$channel_high - $column_channel}]
set centre       [expr {($channel_low + $channel_high) / 2.0}]
set clock_x [expr {0.012 + round(($centre - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer $pin_layer -location [list $clock_x 0] \
  -pin_size {0.024 0.192} -force_to_die_boundary

set_io_pin_constraint -pin_names $west_ports  -region left:$spine_low-$spine_high
set_io_pin_constraint -pin_names $east_ports  -region right:$spine_low-$spine_high
set_io_pin_constraint -pin_names $south_ports -region bottom:$channel_low-$channel_high
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
