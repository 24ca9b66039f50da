# ============================================================================
# clock.tcl  Array clock trunk, spine H-tree and leaf trees
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set trunk_cell   BUFx16f_ASAP7_75t_L
set leaf_cells   {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set delay_cell   BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Clock root
# ----------------------------------------------------------------------------
# The core clock leaves the clk/scan_clk mux, which the placer keeps by the
# clock pin at the centre of the south edge. The root net is found from the
# clk port through any port buffer.
proc driven_net {net_name} {
  set loads [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
  if {[llength $loads] != 1} {
    utl::error FLW 60 "$net_name drives [llength $loads] pins, expected the clock mux alone"
  }
  set cell [get_cells -of_objects $loads]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set net [get_full_name [get_nets -of_objects $output]]
  if {[regexp {^BUF} [get_property $cell ref_name]]} {
    return [driven_net $net]
  }
  return $net
}
set root_net [driven_net clk]

# ----------------------------------------------------------------------------
# Spine geometry
# ----------------------------------------------------------------------------
set north_low  {}
set south_high {}
set pair_x     {}
foreach tile [find_macros $tile_master] {
  regexp {gen_tile\\?\[([0-9]+)\\?\]} [$tile getName] -> index
  set box [$tile getBBox]
  if {$index < $tiles_per_row} {
    lappend north_low [expr {double([$box yMin]) / $dbu}]
    dict set pair_x $index [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  } else {
    lappend south_high [expr {double([$box yMax]) / $dbu}]
  }
}
set spine_y [expr {([tcl::mathfunc::min {*}$north_low] + [tcl::mathfunc::max {*}$south_high]) / 2.0}]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

proc pin_x {pin} {
  global dbu
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}

proc nearest_pair {x} {
  global pair_x
  set best 0
  dict for {pair tap_x} $pair_x {
    if {abs($x - $tap_x) < abs($x - [dict get $pair_x $best])} {
      set best $pair
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------
# A clock gate on the root whose registers spread over several pairs is
# cloned, one copy for each pair with the same enables, so that every gated
# branch starts at its own pair tap, level with the tiles.
set gate_count 0
foreach gate [get_cells -of_objects [get_pins -of_objects [get_nets $root_net] \
                -filter "direction == input"]] {
  if {![string match ICG* [get_property $gate ref_name]]} {
    continue
  }
  set gate_name  [get_full_name $gate]
  set gated_net  [get_full_name [get_nets -of_objects [get_pins $gate_name/GCLK]]]
  set enable_net [get_full_name [get_nets -of_objects [get_pins $gate_name/ENA]]]
  set test_net   [get_full_name [get_nets -of_objects [get_pins $gate_name/SE]]]
  set by_pair {}
  foreach sink [get_pins -of_objects [get_nets $gated_net] -filter "direction == input"] {
    dict lappend by_pair [nearest_pair [pin_x $sink]] $sink
  }
  if {[dict size $by_pair] < 2} {
    continue
  }
  incr gate_count
  dict for {pair sinks} $by_pair {
    set clone clock_gate_${gate_count}_pair$pair
    make_instance $clone [get_property $gate ref_name]
    odb::dbNet_create $block ${clone}_clk
    connect_pin $root_net $clone/CLK
    connect_pin $enable_net $clone/ENA
    connect_pin $test_net $clone/SE
    connect_pin ${clone}_clk $clone/GCLK
    foreach sink $sinks {
      disconnect_pin $gated_net $sink
      connect_pin ${clone}_clk $sink
    }
    place_inst -name $clone -location [list [dict get $pair_x $pair] $spine_y] -status PLACED
  }
  delete_instance $gate_name
  delete_net $gated_net
}

# ----------------------------------------------------------------------------
# Pair taps
# ----------------------------------------------------------------------------
# One buffer at the spine centre under each pair drives the clock pins of
# its two tiles, 20 um up and down, and one leaf buffer the top's registers
# and gate clones nearest to that pair. Both hang on the branch buffer of
# their half, because the leaf trees below the leaf buffers are deeper than
# the path from a tile pin to its port registers. insert_buffer appends a
# number to the names it is given, so each buffer is kept by its handle.
proc clock_buffer {master net loads x y name} {
  set buffer [get_full_name [insert_buffer -buffer_cell $master -net $net -load_pins $loads \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net]]
  [[ord::get_db_block] findInst $buffer] setPlacementStatus PLACED
  return $buffer
}

proc buffer_output_net {buffer} {
  return [get_full_name [get_nets -of_objects [get_pins $buffer/Y]]]
}

# insert_buffer stops on parasitics older than the netlist edits above.
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register clock divider
# ----------------------------------------------------------------------------
# The register clock leaves the divider flop through an inverter, the
# register clock mux and its own tree, several hundred ps after the flop's clock pin. The
# flop therefore takes its clock from the west branch, ahead of the leaf
# trees, through a buffer of its own, which the balance below delays until
# the register domain meets the core registers.
set register_clock_source [get_cells -of_objects [port_clock_source clk_reg_out]]
set divider NULL
foreach input [get_pins -of_objects $register_clock_source -filter "direction == input"] {
  while {[llength $input] == 1} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] \
      -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match SDFH* $master]} {
      set divider [sta::sta_to_db_inst $cell]
      break
    }
    if {![regexp {^(INV|BUF)} $master]} {
      break
    }
    set input [get_pins -of_objects $cell -filter "direction == input"]
  }
}
if {$divider eq "NULL"} {
  utl::error FLW 63 "no divider flop ahead of the register clock mux"
}
set divider_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_cell] clock_divider]
set divider_net [odb::dbNet_create $block clock_divider_net]
$divider_net setSigType CLOCK
[$divider findITerm CLK] disconnect
[$divider findITerm CLK] connect $divider_net
[$divider_buffer findITerm Y] connect $divider_net
set divider_box [$divider getBBox]
$divider_buffer setPlacementStatus PLACED
estimate_parasitics -placement

set pair_buffers {}
set leaf_buffers_by_pair {}
set leaf_nets {}
for {set pair 0} {$pair < $tiles_per_row} {incr pair} {
  set tile_pins {}
  set leaf_pins {}
  foreach sink [get_pins -of_objects [get_nets $root_net] -filter "direction == input"] {
    if {[nearest_pair [pin_x $sink]] != $pair} {
      continue
    }
    if {[get_property [get_cells -of_objects $sink] ref_name] eq $tile_master} {
      lappend tile_pins $sink
    } else {
      lappend leaf_pins $sink
    }
  }
  set x [dict get $pair_x $pair]
  set leaf [clock_buffer $trunk_cell $root_net $leaf_pins $x $spine_y clock_leaf_$pair]
  set tap [clock_buffer $trunk_cell $root_net $tile_pins $x $spine_y clock_pair_$pair]
  dict set leaf_buffers_by_pair $pair $leaf
  dict set pair_buffers $pair $tap
  lappend leaf_nets [buffer_output_net $leaf]
}

# ----------------------------------------------------------------------------
# H-tree and trunk
# ----------------------------------------------------------------------------
# Each half of the spine gets a branch buffer midway between its two pair
# taps, and the spine buffer sits at the die centre. The trunk buffer
# halfway up the central channel carries the root from the mux to it.
set half_pairs [expr {$tiles_per_row / 2}]
set branches {}
set branch_buffers {}
foreach {half first} [list west 0 east $half_pairs] {
  set taps {}
  set xs {}
  for {set pair $first} {$pair < $first + $half_pairs} {incr pair} {
    lappend taps [dict get $pair_buffers $pair]/A [dict get $leaf_buffers_by_pair $pair]/A
    lappend xs [dict get $pair_x $pair]
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set branch [clock_buffer $trunk_cell $root_net [get_pins $taps] $x $spine_y clock_$half]
  dict set branch_buffers $half $branch
  lappend branches $branch/A
}

set spine_buffer [clock_buffer $trunk_cell $root_net [get_pins $branches] \
  $centre_x $spine_y clock_spine]
clock_buffer $trunk_cell $root_net [get_pins $spine_buffer/A] \
  $centre_x [expr {[tcl::mathfunc::max {*}$south_high] / 2.0}] clock_trunk

# The divider's buffer stands halfway between the spine buffer and the
# divider flop, and drives the rest of the way.
[$divider_buffer findITerm A] connect [[ord::get_db_block] findNet [buffer_output_net $spine_buffer]]
set spine_box [[$block findInst $spine_buffer] getBBox]
$divider_buffer setLocation [expr {([$spine_box xMin] + [$divider_box xMin]) / 2}] \
  [expr {([$spine_box yMin] + [$divider_box yMin]) / 2}]
detailed_placement

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------
# Only the leaf nets, the gated nets below them and the register clock get
# trees. A gated net that is not listed gets none. The tree builder skips a
# net whose driver is one of its own buffers, which is why the taps are of
# another size. The register clock is the net on clk_reg_out, back through
# any port buffer.
set register_clock_net clk_reg_out
while {[regexp {^BUF} [get_property [get_cells -of_objects [get_pins -of_objects \
          [get_nets $register_clock_net] -filter "direction == output"]] ref_name]]} {
  set port_buffer [get_cells -of_objects [get_pins -of_objects [get_nets $register_clock_net] \
    -filter "direction == output"]]
  set register_clock_net [get_full_name [get_nets -of_objects \
    [get_pins -of_objects $port_buffer -filter "direction == input"]]]
}
lappend leaf_nets $register_clock_net

# Gates can stand behind other gates, so the gated nets are collected level
# by level.
set gated_nets {}
set level_nets $leaf_nets
while {[llength $level_nets] > 0} {
  set next_nets {}
  foreach gate [get_cells -quiet -of_objects [get_pins -of_objects [get_nets $level_nets] \
                  -filter "direction == input"]] {
    if {[string match ICG* [get_property $gate ref_name]]} {
      lappend next_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]]
    }
  }
  lappend gated_nets {*}$next_nets
  set level_nets $next_nets
}
# The tree builder looks the nets up by their database names, which carry
# no escapes.
set tree_nets {}
foreach net [concat $leaf_nets $gated_nets] {
  lappend tree_nets [[sta::sta_to_db_net [get_nets $net]] getName]
}
utl::info FLW 62 "leaf trees on [llength $tree_nets] nets"
clock_tree_synthesis -clk_nets [join $tree_nets] -buf_list $leaf_cells \
  -root_buf [lindex $leaf_cells end] -sink_clustering_enable -apply_ndr none

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# The leaf trees below a gate are not balanced against the free ones, so
# first the early leaf nets of the top's registers are brought level with
# the latest, as in the tile. Then the top's registers and the tiles' port
# registers, which are clocked clock_insertion_ps after the tile's clock pin
# by the routed tile's own timing run at ss, are aligned by delay buffers
# ahead of the leaf buffers or of the pair taps, the same number at each
# pair, one a round while the two means differ by more than half a buffer.
# Arrivals are the slow corner's, without the OCV derate.
set_propagated_clock [all_clocks]
set leaf_roots {}
dict for {pair leaf} $leaf_buffers_by_pair {
  lappend leaf_roots [[ord::get_db_block] findNet [buffer_output_net $leaf]]
}
balance_leaves $leaf_roots $delay_cell 40.0 25.0 0.95

source $tile_view_dir/${tile_master}_ss_insertion.tcl
set tile_insertion_ps $clock_insertion_ps(clk,ss)

proc mean_arrival_ps {pins} {
  global derate_ocv
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins] / (1.0 + $derate_ocv)}]
}

proc register_pins_below {roots} {
  set pins {}
  foreach net [register_leaf_nets $roots] {
    lappend pins {*}[leaf_sink_pins $net]
  }
  return $pins
}

proc delay_ahead_of {buffer name} {
  global delay_cell
  set feed [get_full_name [get_nets -of_objects [get_pins $buffer/A]]]
  set delay [insert_buffer -buffer_cell $delay_cell -net $feed -load_pins [get_pins $buffer/A] \
    -buffer_name $name -net_name ${name}_net]
  set box [[[ord::get_db_block] findInst $buffer] getBBox]
  [[ord::get_db_block] findInst [get_full_name $delay]] setLocation [$box xMin] [$box yMin]
}

set tile_clock_pins {}
foreach tile [find_macros $tile_master] {
  lappend tile_clock_pins [get_pins [$tile getName]/clk]
}
for {set round 0} {$round < 30} {incr round} {
  estimate_parasitics -placement
  set top_mean [mean_arrival_ps [register_pins_below $leaf_roots]]
  set tile_mean [expr {[mean_arrival_ps $tile_clock_pins] + $tile_insertion_ps}]
  utl::info FLW 61 [format "round %d: top registers %.1f ps, tile port registers %.1f ps" \
    $round $top_mean $tile_mean]
  if {abs($top_mean - $tile_mean) <= $delay_step_ps / 2.0} {
    break
  }
  if {$top_mean < $tile_mean} {
    set buffers [dict values $leaf_buffers_by_pair]
  } else {
    set buffers [dict values $pair_buffers]
  }
  foreach buffer $buffers {
    delay_ahead_of $buffer clock_delay_[regsub -all {[^a-z0-9]+} $buffer _]
  }
}

# The register domain's registers are brought to the core registers' mean
# by delay buffers ahead of the divider's own buffer.
set register_root [[ord::get_db_block] findNet [[sta::sta_to_db_net [get_nets $register_clock_net]] getName]]
for {set round 0} {$round < 40} {incr round} {
  estimate_parasitics -placement
  set top_mean [mean_arrival_ps [register_pins_below $leaf_roots]]
  set register_mean [mean_arrival_ps [register_pins_below [list $register_root]]]
  utl::info FLW 64 [format "round %d: register domain %.1f ps, core registers %.1f ps" \
    $round $register_mean $top_mean]
  if {$register_mean > $top_mean - $delay_step_ps / 2.0} {
    break
  }
  delay_ahead_of clock_divider clock_delay_divider
}
detailed_placement
