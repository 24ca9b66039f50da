# ============================================================================
# check_top_floorplan.tcl  Array tile rows, channels, ports, layers and scan chains
# ============================================================================

set build_dir $::env(BUILD_DIR)
source flow/lib/kit.tcl
source flow/$::env(LEVEL)/setup.tcl

set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

read_db $::env(PLACED_DESIGN)
set block [ord::get_db_block]
if {[info exists ::env(CASE_SCRIPT)]} {
  source $::env(CASE_SCRIPT)
}
set die [$block getDieArea]
set tech [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Tile rows
# ----------------------------------------------------------------------------
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master
      && [regexp {gen_tile\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    dict set tiles $index $inst
  }
}
set tile_count [expr {2 * $tiles_per_row}]
verdict tile_count [expr {[dict size $tiles] == $tile_count}] \
  "[dict size $tiles] tiles of $tile_master, $tile_count expected"
if {[dict size $tiles] != $tile_count} {
  puts "check_top_floorplan: $failures failures"
  exit 1
}

# Tiles 0 to 3 stand north of the spine as drawn, tiles 4 to 7 south of it
# mirrored about the x axis, each row numbered west to east, and each south
# tile right below its north partner.
set orientation_ok 1
set orientation_detail {}
dict for {index inst} $tiles {
  set expected [expr {$index < $tiles_per_row ? "R0" : "MX"}]
  if {[$inst getOrient] ne $expected || ![$inst isFixed]} {
    set orientation_ok 0
  }
  lappend orientation_detail "$index [$inst getOrient]"
}
verdict tile_orientation $orientation_ok "[join $orientation_detail {, }], fixed"

set rows_ok 1
set north_low  [[[dict get $tiles 0] getBBox] yMin]
set south_high [[[dict get $tiles $tiles_per_row] getBBox] yMax]
for {set column 0} {$column < $tiles_per_row} {incr column} {
  set north [[dict get $tiles $column] getBBox]
  set south [[dict get $tiles [expr {$column + $tiles_per_row}]] getBBox]
  set north_low  [expr {min($north_low, [$north yMin])}]
  set south_high [expr {max($south_high, [$south yMax])}]
  if {[$north xMin] != [$south xMin] || [$south yMax] > [$north yMin]} {
    set rows_ok 0
  }
  if {$column > 0} {
    foreach index [list $column [expr {$column + $tiles_per_row}]] {
      set box [[dict get $tiles $index] getBBox]
      set west [[dict get $tiles [expr {$index - 1}]] getBBox]
      if {[$west xMax] > [$box xMin] || [$west yMin] != [$box yMin]} {
        set rows_ok 0
      }
    }
  }
}
verdict tile_rows $rows_ok "north row 0 to 3 and south row 4 to 7 west to east, pairs aligned"

# The mean height of a tile's signal pins shows which edge faces the spine.
set facing_ok 1
set facing_detail {}
set tracks_ok 1
set off_track {}
set m5_grid [$block findTrackGrid [$tech findLayer M5]]
set m5_origin [lindex [$m5_grid getGridPatternX 0] 0]
set m5_pitch  [lindex [$m5_grid getGridPatternX 0] 2]
dict for {index inst} $tiles {
  set box [$inst getBBox]
  set pin_y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set pin_y [expr {$pin_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr pins
    set centre_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {($centre_x - $m5_origin) % $m5_pitch != 0} {
      set tracks_ok 0
      lappend off_track "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  set low_side [expr {$pin_y / max($pins, 1) < ([$box yMin] + [$box yMax]) / 2.0}]
  set faces_spine [expr {$index < $tiles_per_row ? $low_side : !$low_side}]
  if {!$faces_spine} {
    set facing_ok 0
    lappend facing_detail "tile $index faces [expr {$low_side ? "south" : "north"}]"
  }
}
verdict tile_pins_face_spine $facing_ok \
  [expr {$facing_ok ? "every tile's pin edge borders the spine" : [join $facing_detail {, }]}]
verdict tile_pins_on_tracks $tracks_ok \
  "[llength $off_track] tile pins off the M5 tracks [lrange $off_track 0 4]"

# ----------------------------------------------------------------------------
# Channels and spine
# ----------------------------------------------------------------------------
set channels {}
for {set row 0} {$row < 2} {incr row} {
  set first [expr {$row * $tiles_per_row}]
  set last  [expr {$first + $tiles_per_row - 1}]
  dict set channels "row $row west" [expr {[[[dict get $tiles $first] getBBox] xMin] - [$die xMin]}]
  dict set channels "row $row east" [expr {[$die xMax] - [[[dict get $tiles $last] getBBox] xMax]}]
  for {set index [expr {$first + 1}]} {$index <= $last} {incr index} {
    dict set channels "tiles [expr {$index - 1}]/$index" \
      [expr {[[[dict get $tiles $index] getBBox] xMin] - [[[dict get $tiles [expr {$index - 1}]] getBBox] xMax]}]
  }
}
set north_high [[[dict get $tiles 0] getBBox] yMax]
set south_low  [[[dict get $tiles $tiles_per_row] getBBox] yMin]
dict for {index inst} $tiles {
  set north_high [expr {max($north_high, [[$inst getBBox] yMax])}]
  set south_low  [expr {min($south_low, [[$inst getBBox] yMin])}]
}
dict set channels north [expr {[$die yMax] - $north_high}]
dict set channels south [expr {$south_low - [$die yMin]}]

set limit [ord::microns_to_dbu $max_channel]
set channels_ok 1
set channel_detail {}
dict for {name width} $channels {
  if {$width <= 0 || $width > $limit} {
    set channels_ok 0
  }
  lappend channel_detail "$name [microns $width]"
}
verdict channels $channels_ok "at most $max_channel um: [join $channel_detail {, }]"

set spine [expr {$north_low - $south_high}]
verdict spine [expr {abs([ord::dbu_to_microns $spine] - $spine_height) <= 1.0}] \
  "[microns $spine] um high from [microns $south_high] to [microns $north_low], planned $spine_height um"

# ----------------------------------------------------------------------------
# Port sides
# ----------------------------------------------------------------------------
# Stream in, registers and resets on the west edge and stream out on the
# east edge, all beside the spine. The clock and the test ports enter from
# the south in the central channel.
set central_high [[[dict get $tiles [expr {$tiles_per_row / 2}]] getBBox] xMin]
set central_low  [[[dict get $tiles [expr {$tiles_per_row / 2 - 1}]] getBBox] xMax]
set port_sides {
  west  {s_axis_* s_axil_* irq clk_reg_out rst_n reg_rst_n}
  east  {m_axis_*}
  south {clk scan_clk test_mode scan_en mbist_* scan_in* scan_out*}
}
set misplaced {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  set name [$bterm getName]
  set side {}
  foreach {candidate patterns} $port_sides {
    foreach pattern $patterns {
      if {$side eq {} && [string match $pattern $name]} {
        set side $candidate
      }
    }
  }
  set bpins [$bterm getBPins]
  if {$side eq {} || [llength $bpins] == 0} {
    lappend misplaced $name
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      switch $side {
        west  { set ok [expr {[$box xMin] == [$die xMin] && $y > $south_high && $y < $north_low}] }
        east  { set ok [expr {[$box xMax] == [$die xMax] && $y > $south_high && $y < $north_low}] }
        south { set ok [expr {[$box yMin] == [$die yMin] && $x > $central_low && $x < $central_high}] }
      }
      if {!$ok && $name ni $misplaced} {
        lappend misplaced $name
      }
    }
  }
}
verdict port_sides [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] of $ports ports off their side [lrange $misplaced 0 4]"

set clock_x {}
foreach bpin [[$block findBTerm clk] getBPins] {
  foreach box [$bpin getBoxes] {
    set clock_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
verdict clock_pin [expr {$clock_x ne {} && abs($clock_x - $middle) <= ($central_high - $central_low) / 2}] \
  "clk at x = [expr {$clock_x eq {} ? "none" : [microns $clock_x]}] um, die middle [microns $middle] um"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Signals use M7 at most, pins M4 to M7, and the supply grid tops out on M9.
proc level {layer} {
  return [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
}
set layers_ok [expr {[level $max_routing_layer] <= [level M7] && [level $pin_layer] <= [level M7]}]
set layer_detail "settings $min_routing_layer to $max_routing_layer"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set pin_level [[$box getTechLayer] getRoutingLevel]
      if {$pin_level < [level M4] || $pin_level > [level M7]} {
        set layers_ok 0
      }
    }
  }
}
set signal_top 0
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] ni $supply_layers} {
          lappend supply_layers [[$box getTechLayer] getName]
        }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    foreach shape [[$net getWire] getShapes] {
      if {![$shape isVia]} {
        set signal_top [expr {max($signal_top, [[$shape getTechLayer] getRoutingLevel])}]
      }
    }
  }
}
set supply_top 0
foreach layer $supply_layers {
  set supply_top [expr {max($supply_top, [level $layer])}]
}
if {$signal_top > [level M7] || $supply_top != [level M9]
    || [lsearch $supply_layers M7] < 0 || [lsearch $supply_layers M8] < 0} {
  set layers_ok 0
}
append layer_detail ", ports M4 to M7, supply on [lsort $supply_layers]"
verdict routing_layers $layers_ok $layer_detail

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
set halo [ord::microns_to_dbu $macro_halo]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict for {index tile} $tiles {
    set tile_box [$tile getBBox]
    set dx [expr {max([$tile_box xMin] - [$box xMax], [$box xMin] - [$tile_box xMax])}]
    set dy [expr {max([$tile_box yMin] - [$box yMax], [$box yMin] - [$tile_box yMax])}]
    if {$dx < $halo && $dy < $halo} {
      lappend intruders [$inst getName]
    }
  }
}
verdict keepouts [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within $macro_halo um of a tile [lrange $intruders 0 4]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chain c runs from scan_in[c] through a share of the top's flops into scan
# input c mod 2 of tile c / 2, and from that tile's scan output to
# scan_out[c]. Buffers and inverters on the way are followed.
proc chain_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin_name [[$iterm getMTerm] getName]
    if {[string match SDFH* $master_name] && $pin_name eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin_name]} {
      lappend found [list tile "[$inst getName]/$pin_name"]
    } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[chain_loads [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flop_count
  }
}
set sync_paths {}
if {[file exists $build_dir/1_synth.sync]} {
  set handle [open $build_dir/1_synth.sync]
  set sync_paths [split [string trim [read $handle]] \n]
  close $handle
}
set chains_ok 1
set chained 0
set chain_faults {}
for {set chain 0} {$chain < 2 * $tile_count} {incr chain} {
  set tile [dict get $tiles [expr {$chain / 2}]]
  set tile_pin "[$tile getName]/scan_in\[[expr {$chain % 2}]\]"
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last {}
  set end {}
  while {$net ne "NULL" && $length <= $flop_count} {
    set loads {}
    foreach load [chain_loads $net] {
      if {[lindex $load 0] ne "port"} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    lassign [lindex $loads 0] kind load
    if {$kind ne "flop"} {
      set end $load
      break
    }
    incr length
    set last [$load getName]
    set net [[$load findITerm QN] getNet]
  }
  # Register-domain flops may follow the tile as the chain's tail. A tail
  # flop can also drive its own functional port, so the chain ends where no
  # scan input follows.
  set ports {}
  set net [[$tile findITerm "scan_out\[[expr {$chain % 2}]\]"] getNet]
  set tail 0
  while {$net ne "NULL" && $tail <= $flop_count} {
    set flops {}
    set ports {}
    foreach load [chain_loads $net] {
      if {[lindex $load 0] eq "port"} {
        lappend ports [lindex $load 1]
      } elseif {[lindex $load 0] eq "flop"} {
        lappend flops [lindex $load 1]
      }
    }
    if {[llength $flops] != 1} {
      break
    }
    incr tail
    set last [[lindex $flops 0] getName]
    set net [[[lindex $flops 0] findITerm QN] getNet]
  }
  set on_sync 0
  foreach path $sync_paths {
    if {[string first "$path." $last] == 0} {
      set on_sync 1
    }
  }
  if {$end ne $tile_pin || $ports ne [list "scan_out\[$chain\]"] || $on_sync} {
    set chains_ok 0
    lappend chain_faults "chain $chain ends at [expr {$end eq {} ? "no single load" : $end}]\
      after $length flops, tile output to [expr {$ports eq {} ? "no port" : $ports}]"
  }
  incr chained [expr {$length + $tail}]
}
if {$chained != $flop_count} {
  set chains_ok 0
}
verdict scan_chains $chains_ok [expr {$chains_ok \
  ? "$chained of $flop_count flops in [expr {2 * $tile_count}] chains through the tiles" \
  : "$chained of $flop_count flops chained, [join [lrange $chain_faults 0 2] {; }]"}]

puts "check_top_floorplan: $failures failures"
exit [expr {$failures > 0}]
