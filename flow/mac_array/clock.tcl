# ============================================================================
# clock.tcl  Array clock trunk, spine H-tree and leaf trees
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set trunk_cell   BUFx16f_ASAP7_75t_L
set leaf_cells   {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set delay_cell   BUFx4_ASAP7_75t_L
set leaf_delay_cell BUFx8_ASAP7_75t_L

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

proc clock_buffer {master input_net x y name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  set dbu [$block getDbUnitsPerMicron]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The mux is a small AO21 cell. A trunk buffer beside it takes every load
# of its output, so that the mux drives one short wire. Left alone, the mux
# drove the trunk, the tree builder's root and the divider's buffer across
# the die, and the trunk saw the clock 565 ps after the pin.
set mux_net [sta::sta_to_db_net [get_nets $root_net]]
set mux_loads {}
foreach iterm [$mux_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend mux_loads $iterm
  }
}
set mux_pin [get_pins -of_objects [get_nets $root_net] -filter "direction == output"]
set mux_box [[sta::sta_to_db_inst [get_cells -of_objects $mux_pin]] getBBox]
set root_buffer [clock_buffer $trunk_cell $mux_net \
  [expr {double([$mux_box xMin]) / $dbu}] [expr {double([$mux_box yMax]) / $dbu}] clock_root]
foreach iterm $mux_loads {
  $iterm disconnect
  $iterm connect [[$root_buffer findITerm Y] getNet]
}
set root_net clock_root_net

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
# cloned, one copy for each pair with the same enables and in the middle of
# that pair's registers, so that no gated branch spans the whole spine.
# Every clone takes the same enable net, so only a gate with at least
# clone_min_loads loads is cloned: the stream gate, whose enable is one
# register. The result bus's stage gates (about 150 registers each, spread
# over up to half the die) keep one cell, since cloning them carried their
# enable logic across the spine to the far clones, 382 ps late at the
# tree stage of a trial on the registered stream enable.
set clone_min_loads 1000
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
  set gated_sinks [get_pins -of_objects [get_nets $gated_net] -filter "direction == input"]
  foreach sink $gated_sinks {
    dict lappend by_pair [nearest_pair [pin_x $sink]] $sink
  }
  if {[dict size $by_pair] < 2 || [llength $gated_sinks] < $clone_min_loads} {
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
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
      set box [[sta::sta_to_db_inst [get_cells -of_objects $sink]] getBBox]
      set sum_x [expr {$sum_x + [$box xMin] / double($dbu)}]
      set sum_y [expr {$sum_y + [$box yMin] / double($dbu)}]
    }
    place_inst -name $clone -location [list [expr {$sum_x / [llength $sinks]}] \
      [expr {$sum_y / [llength $sinks]}]] -status PLACED
  }
  delete_instance $gate_name
  delete_net $gated_net
}

# ----------------------------------------------------------------------------
# Register clock gate
# ----------------------------------------------------------------------------
# The register clock leaves the register clock gate through the register
# clock mux and its own tree, a few hundred ps after the gate's clock pin.
# The gate leaves the core tree and takes its clock from the root through a
# buffer of its own, which the balance below delays until the register
# domain meets the core registers.
set register_clock_source [get_cells -of_objects [port_clock_source clk_reg_out]]
set register_gate NULL
foreach input [get_pins -of_objects $register_clock_source -filter "direction == input"] {
  while {[llength $input] == 1} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] \
      -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      set register_gate [sta::sta_to_db_inst $cell]
      break
    }
    if {![regexp {^(INV|BUF)} $master]} {
      break
    }
    set input [get_pins -of_objects $cell -filter "direction == input"]
  }
}
if {$register_gate eq "NULL"} {
  utl::error FLW 63 "no register clock gate ahead of the register clock mux"
}

# The register clock's source stands beside the register domain. Left free,
# global placement drew it between the core reset at the centre and the
# register block at the west end, 400 um from each: the domain's tree then
# ran from there (1,182 ps at SS in run A11, which set the array's target)
# and the register reset missed setup into it by 346.9 ps. Anchored through
# global placement it stopped the placer's timing repair, so the gate moves
# here, after placement, beside the register reset synchronizer, with the
# gates that drive its enable alone. Legalization and repair after the tree
# follow.
set register_sync {}
foreach inst [$block getInsts] {
  if {[string match {u_clock_reset.u_reg_reset_sync.*} [string map {\\ {}} [$inst getName]]]} {
    lappend register_sync $inst
  }
}
if {[llength $register_sync] == 0} {
  utl::error FLW 75 "no register reset synchronizer to place the register clock gate beside"
}
set sync_x_max 0
set sync_y 0
foreach inst $register_sync {
  set box [$inst getBBox]
  set sync_x_max [expr {max($sync_x_max, [$box xMax])}]
  set sync_y [$box yMin]
}
set register_gate_x [expr {$sync_x_max + round(1.0 * $dbu)}]
proc single_load_driver {net} {
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads != 1 || $driver eq "NULL" || [[$driver getMaster] isSequential]} {
    return NULL
  }
  return $driver
}
set cone {}
set frontier [list [[$register_gate findITerm ENA] getNet]]
for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
  set next {}
  foreach net $frontier {
    if {$net eq "NULL"} {
      continue
    }
    set driver [single_load_driver $net]
    if {$driver ne "NULL" && $driver ni $cone} {
      lappend cone $driver
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
      }
    }
  }
  set frontier $next
}
$register_gate setLocation $register_gate_x $sync_y
set cone_x [expr {$register_gate_x + 2 * ([[$register_gate getBBox] xMax] - [[$register_gate getBBox] xMin])}]
foreach inst $cone {
  $inst setLocation $cone_x $sync_y
}

# The gate's test enable is tied low by a cell of its own, which placement
# left among the clock and reset logic at the middle of the spine. On A22
# its 317 um wire gave the pin 498 ps of slew at SS. Tie cells on the
# gate's pins move with it.
set tie_x [expr {$cone_x + 4 * ([[$register_gate getBBox] xMax] - [[$register_gate getBBox] xMin])}]
foreach iterm [$register_gate getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set driver [single_load_driver [$iterm getNet]]
  if {$driver ne "NULL" && [string match TIE* [[$driver getMaster] getName]]} {
    $driver setLocation $tie_x $sync_y
    utl::info FLW 124 "[$driver getName] on the register clock gate's [[$iterm getMTerm] getName] moved beside it"
  }
}
utl::info FLW 76 [format "register clock gate moved beside the register reset synchronizer at (%.1f, %.1f) um with %d gates of its enable" \
  [expr {double($register_gate_x) / $dbu}] [expr {double($sync_y) / $dbu}] [llength $cone]]

# The hold term, both resets asserted, is one gate that also feeds the
# stretch counter at the centre, and placement put it there, beside the
# core reset: in run A14 the register reset ran 325 um from the register
# clock's source to that gate and back (-17.6 ps at SS, with the source
# clocked 440 ps ahead of the register reset's synchronizer). A gate with
# other loads that drives the moved input gates, directly or through
# buffers, gets a copy beside the register clock gate for them alone. Each
# input of the copy takes the net nearest to the gate on the buffer chain
# of the original's input. Buffers left without loads are removed.
proc buffer_chain {net} {
  set chain [list $net]
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [list $chain $driver]
    }
    set net [[lindex [lmap i [$driver getITerms] {expr {[$i isInputSignal] ? $i : [continue]}}] 0] getNet]
    if {$net eq "NULL"} {
      return [list $chain NULL]
    }
    lappend chain $net
  }
}
proc net_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [iterm_xy $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {}
}
set register_gate_loc [list $register_gate_x $sync_y]
set copies 0
set chain_buffers {}
foreach inst [concat [list $register_gate] $cone] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"
        || [$net getSigType] in {POWER GROUND CLOCK}
        || ($inst eq $register_gate && [[$iterm getMTerm] getName] ne "ENA")} {
      continue
    }
    lassign [buffer_chain $net] chain gate
    if {$gate eq "NULL" || $gate in $cone || $gate eq $register_gate
        || [[$gate getMaster] isSequential] || [string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set gate_loads 0
    foreach load [[lindex $chain end] getITerms] {
      if {[$load isInputSignal]} {
        incr gate_loads
      }
    }
    if {$gate_loads < 2 && [llength $chain] == 1} {
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_divider"]
    set copy_net [odb::dbNet_create $block "[$gate getName]_divider_net"]
    foreach gate_iterm [$gate getITerms] {
      set gate_net [$gate_iterm getNet]
      if {$gate_net eq "NULL" || [$gate_net getSigType] in {POWER GROUND}} {
        continue
      }
      set copy_iterm [$copy findITerm [[$gate_iterm getMTerm] getName]]
      if {[$gate_iterm isOutputSignal]} {
        $copy_iterm connect $copy_net
        continue
      }
      set nearest $gate_net
      set nearest_distance {}
      foreach candidate [lindex [buffer_chain $gate_net] 0] {
        set xy [net_driver_xy $candidate]
        if {$xy eq {}} {
          continue
        }
        set distance [expr {abs([lindex $xy 0] - $register_gate_x) + abs([lindex $xy 1] - $sync_y)}]
        if {$nearest_distance eq {} || $distance < $nearest_distance} {
          set nearest $candidate
          set nearest_distance $distance
        }
      }
      $copy_iterm connect $nearest
    }
    $iterm disconnect
    $iterm connect $copy_net
    $copy setLocation [expr {$cone_x + 2 * ([[$register_gate getBBox] xMax] - [[$register_gate getBBox] xMin])}] $sync_y
    $copy setPlacementStatus PLACED
    foreach chain_net [lrange $chain 0 end-1] {
      foreach candidate [$chain_net getITerms] {
        if {[$candidate isOutputSignal]} {
          lappend chain_buffers [$candidate getInst]
        }
      }
    }
    incr copies
    utl::info FLW 77 "[$gate getName] ([[$gate getMaster] getName], $gate_loads loads) copied beside the register clock gate"
  }
}
# Buffers of the old chains left without loads are removed, last first
set removed 1
while {$removed} {
  set removed 0
  foreach buffer $chain_buffers {
    set out [output_iterm $buffer]
    set loads [llength [lmap i [[$out getNet] getITerms] {expr {[$i isInputSignal] ? $i : [continue]}}]]
    if {$loads == 0 && [llength [[$out getNet] getBTerms]] == 0} {
      set dead_net [$out getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $dead_net
      set chain_buffers [lsearch -all -inline -not -exact $chain_buffers $buffer]
      set removed 1
    }
  }
}
utl::info FLW 78 "$copies gates copied beside the register clock gate"
set root_db_net [sta::sta_to_db_net [get_nets $root_net]]
[$register_gate findITerm CLK] disconnect

# The clock path from the gate to the mux is taken back to one wire: repair
# buffers on a clock path take a different share at each corner (run A7
# clocked the register domain through two HB4 delay cells and two buffers,
# which left the domain's balance wrong). The mux stands beside the gate,
# any other load moves behind a buffer of its own, and the gate's output
# net is kept from repair.
set register_gate_box  [$register_gate getBBox]
set register_gate_net  [[$register_gate findITerm GCLK] getNet]
set mux_inst     [sta::sta_to_db_inst $register_clock_source]
set chain        {}
set clock_input  NULL
foreach iterm [$mux_inst getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set trail {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {$inst eq $register_gate} {
      set clock_input $iterm
      set chain $trail
      break
    }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      break
    }
    lappend trail $inst
    set net [[lindex [lmap i [$inst getITerms] {expr {[$i isInputSignal] ? $i : [continue]}}] 0] getNet]
  }
}
if {$clock_input eq "NULL"} {
  utl::error FLW 66 "register clock mux input not traced to the register clock gate through buffers"
}
if {[$clock_input getNet] ne $register_gate_net} {
  $clock_input disconnect
  $clock_input connect $register_gate_net
}
# Buffers of the chain left without loads are removed
set removed 1
while {$removed} {
  set removed 0
  foreach inst $chain {
    set out [lindex [lmap i [$inst getITerms] {expr {[$i isOutputSignal] ? $i : [continue]}}] 0]
    set loads 0
    foreach i [[$out getNet] getITerms] {
      if {[$i isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [[$out getNet] getBTerms]] == 0} {
      set dead_net [$out getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $dead_net
      set chain [lsearch -all -inline -not -exact $chain $inst]
      set removed 1
    }
  }
}
set other_loads [lmap iterm [$register_gate_net getITerms] {
  expr {[$iterm isInputSignal] && $iterm ne $clock_input ? $iterm : [continue]}}]
if {[llength $other_loads] > 0} {
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] clock_divider_tap]
  set tap_net [odb::dbNet_create $block clock_divider_tap_net]
  foreach iterm $other_loads {
    $iterm disconnect
    $iterm connect $tap_net
  }
  [$tap findITerm A] connect $register_gate_net
  [$tap findITerm Y] connect $tap_net
  $tap setLocation [$register_gate_box xMax] [$register_gate_box yMin]
  $tap setPlacementStatus PLACED
}
$mux_inst setLocation [$register_gate_box xMax] [expr {[$register_gate_box yMin] - 2 * ([$register_gate_box yMax] - [$register_gate_box yMin])}]
set_dont_touch [list [get_nets [$register_gate_net getName]]]
utl::info FLW 67 "register clock path: [[$register_gate getMaster] getName], mux; [llength $chain] cells were on it, [llength $other_loads] other loads"

# ----------------------------------------------------------------------------
# Gates beside their registers
# ----------------------------------------------------------------------------
# A gate more than gate_reach_um from the centre of its registers moves to
# that centre, so that its gated branch stays short. Each gate's enable is
# formed beside its registers in the RTL, so the move does not lengthen an
# enable path across the spine.
set gate_reach_um 20.0
set gates_moved 0
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  set gate_db [sta::sta_to_db_inst $gate]
  set xs {}
  set ys {}
  foreach sink [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]] \
                  -filter "direction == input"] {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $sink]] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  if {[llength $xs] == 0} {
    continue
  }
  set gate_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set gate_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  set box [$gate_db getBBox]
  set x [expr {double([$box xMin]) / $dbu}]
  set y [expr {double([$box yMin]) / $dbu}]
  if {abs($x - $gate_x) + abs($y - $gate_y) > $gate_reach_um} {
    $gate_db setLocation [expr {round($gate_x * $dbu)}] [expr {round($gate_y * $dbu)}]
    incr gates_moved
  }
}
utl::info FLW 70 "$gates_moved clock gates moved to the centre of their registers"

# ----------------------------------------------------------------------------
# Tiles off the root
# ----------------------------------------------------------------------------
# The tiles' clock pins leave the root and are joined again through the
# spine H-tree below.
set tile_pins_by_pair {}
foreach tile [find_macros $tile_master] {
  set iterm [$tile findITerm clk]
  set pin [get_pins [$tile getName]/clk]
  dict lappend tile_pins_by_pair [nearest_pair [pin_x $pin]] $iterm
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# Top sink groups
# ----------------------------------------------------------------------------
# The top's registers and gates on the root move to a group buffer at the
# spine centre under the nearest pair, which the spine H-tree feeds once it
# is built. The register clock mux stays on the root, since it is no
# register and clocks the register domain in test mode only.
set half_pairs [expr {$tiles_per_row / 2}]
set top_buffers {}
set top_nets {}
dict for {pair tap_x} $pair_x {
  set top_buffer [clock_buffer $trunk_cell $root_db_net $tap_x $spine_y clock_top_$pair]
  dict set top_buffers $pair $top_buffer
  dict set top_nets $pair [[$top_buffer findITerm Y] getNet]
}
set moved 0
foreach iterm [$root_db_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {![regexp {^(SDF|DFF|DLL|DHL|ICG)} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set pair [nearest_pair [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
  $iterm disconnect
  $iterm connect [dict get $top_nets $pair]
  incr moved
}
utl::info FLW 71 "$moved top clock sinks moved to the four pair groups"
detailed_placement

# ----------------------------------------------------------------------------
# Trees of the top's registers
# ----------------------------------------------------------------------------
# The tree builder clocks each pair's registers, gates and the registers
# behind them, and the register domain below its mux. Nets behind a gate get
# a tree only where they are listed.
proc gated_nets_below {net} {
  set nets {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend nets $gated {*}[gated_nets_below $gated]
      }
    }
  }
  return $nets
}

set register_clock_net [get_nets -of_objects [port_clock_source clk_reg_out]]
set register_db_net [sta::sta_to_db_net $register_clock_net]
set tree_nets [concat [dict values $top_nets] $register_db_net]
foreach net [concat [dict values $top_nets] $register_db_net] {
  lappend tree_nets {*}[gated_nets_below $net]
}
# The tree builder moves a tree's root cell to the centre of its sinks: in
# a trial of this stage it took the register clock mux 49 um from the
# register clock's source towards clk_reg_out, and in run A11 the source
# drove that wire with 0.774 ns of slew. The mux is held for the tree
# builder.
$mux_inst setPlacementStatus FIRM
estimate_parasitics -placement
clock_tree_synthesis -buf_list $leaf_cells -root_buf [lindex $leaf_cells end] \
  -clk_nets [join [lmap net $tree_nets {$net getName}] " "] \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 40 \
  -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]
$mux_inst setPlacementStatus PLACED

# Branch points of the tree can fall in the gaps between tiles, and a leaf
# buffer there drove registers in the spine 100 to 150 um away: run A7 read
# up to 218 ps of clock slew at TT on 70 register clock pins. A leaf buffer
# more than leaf_reach_um from the centre of its registers moves to that
# centre, and the wire ahead of it carries the distance on a net with one
# load.
set leaf_reach_um 20.0
proc centre_leaf_drivers {roots limit_um} {
  set moved 0
  set resized 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach net [register_leaf_nets $roots] {
    set driver NULL
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lassign [iterm_xy $iterm] x y
        lappend xs [expr {double($x) / $dbu}]
        lappend ys [expr {double($y) / $dbu}]
      }
    }
    if {$driver eq "NULL" || ![is_clock_buffer $driver] || [llength $xs] == 0} {
      continue
    }
    set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    set box [$driver getBBox]
    set x [expr {double([$box xMin]) / $dbu}]
    set y [expr {double([$box yMin]) / $dbu}]
    if {abs($x - $centre_x) + abs($y - $centre_y) > $limit_um} {
      $driver setLocation [expr {round($centre_x * $dbu)}] [expr {round($centre_y * $dbu)}]
      incr moved
    }
    # A leaf wider than 60 um gets the strongest leaf buffer
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > 60.0 && [[$driver getMaster] getName] in {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}} {
      $driver swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
      incr resized
    }
  }
  utl::info FLW 69 "$moved leaf buffers moved to the centre of their registers, $resized wide leaves given BUFx16f"
  detailed_placement
}

# The tree builder balances gated branches against free ones only roughly,
# so each pair's leaves are levelled against its latest but the last 3%.
# The leaf balance uses BUFx8: a BUFx4 ahead of 16 registers gave 144 ps of
# clock slew at SS in run A7.
dict for {pair net} $top_nets {
  centre_leaf_drivers [list $net] $leaf_reach_um
  balance_leaves [list $net] $leaf_delay_cell 30.0 30.0 0.97 4
}
centre_leaf_drivers [dict values $top_nets] $leaf_reach_um

# ----------------------------------------------------------------------------
# Spine H-tree
# ----------------------------------------------------------------------------
# The trunk buffer halfway up the central channel carries the root from the
# mux to the spine buffer at the die centre. Each half of the spine gets a
# branch buffer midway between its two pair taps, fed through a repeater
# halfway to it, which keeps the 207 um run from the centre from slewing
# (232 ps at SS without it), and every branch from the spine centre to a
# pair tap has the same length. Each pair tap feeds two
# sink groups: the clock pins of its two tiles, 20 um up and down, through a
# tile buffer, and the top's registers nearest that pair through their group
# buffer. Every group's latency is then set at its own buffer.
set trunk [clock_buffer $trunk_cell $root_db_net $centre_x \
  [expr {[tcl::mathfunc::max {*}$south_high] / 2.0}] clock_trunk]
set spine [clock_buffer $trunk_cell [[$trunk findITerm Y] getNet] $centre_x $spine_y clock_spine]
foreach {half first} [list west 0 east $half_pairs] {
  set xs {}
  for {set pair $first} {$pair < $first + $half_pairs} {incr pair} {
    lappend xs [dict get $pair_x $pair]
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set repeater [clock_buffer $trunk_cell [[$spine findITerm Y] getNet] \
    [expr {($x + $centre_x) / 2.0}] $spine_y clock_${half}_repeater]
  set branch [clock_buffer $trunk_cell [[$repeater findITerm Y] getNet] $x $spine_y clock_$half]
  for {set pair $first} {$pair < $first + $half_pairs} {incr pair} {
    set tap_x [dict get $pair_x $pair]
    set tap [clock_buffer $trunk_cell [[$branch findITerm Y] getNet] $tap_x $spine_y clock_pair_$pair]
    set tap_net [[$tap findITerm Y] getNet]
    set tile_buffer [clock_buffer $trunk_cell $tap_net $tap_x $spine_y clock_tiles_$pair]
    foreach iterm [dict get $tile_pins_by_pair $pair] {
      $iterm connect [[$tile_buffer findITerm Y] getNet]
    }
    set top_input [[dict get $top_buffers $pair] findITerm A]
    $top_input disconnect
    $top_input connect $tap_net
  }
}

# Where a gate's registers lie in two clusters, the tree builder clones the
# gate and its driving group buffer, and the clone takes its clock from the
# group buffer's input of that moment, the root. Each clone moves to its
# pair's tap and is balanced as a group of its own.
set clone_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^clone_[0-9]+_clock_top_([0-9]+)$} [$inst getName] -> pair]} {
    set clone_input [$inst findITerm A]
    $clone_input disconnect
    $clone_input connect [[[$block findInst clock_pair_$pair] findITerm Y] getNet]
    dict set clone_buffers [$inst getName] [[$inst findITerm Y] getNet]
  }
}
utl::info FLW 74 "[dict size $clone_buffers] cloned group buffers moved to their taps"

# The tree builder's wire repair buffered the root while it still fed the
# group buffers. Buffers left without loads are removed.
set removed 1
set removed_count 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![is_clock_buffer $inst]} {
      continue
    }
    set out [output_iterm $inst]
    set net [$out getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0 && [$net getSigType] eq "CLOCK"} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set removed 1
      incr removed_count
    }
  }
}
utl::info FLW 73 "$removed_count clock buffers without loads removed"

# ----------------------------------------------------------------------------
# Register clock gate
# ----------------------------------------------------------------------------
# The register clock gate hangs off the nearest pair tap through a buffer
# halfway to it and a second one beside it: from the first alone the
# register clock's source saw 162 ps of slew at SS in run A7. Its clock pin
# runs early by the gate, the mux and the register domain's tree. Up to run
# A11 the source hung off the spine buffer at the centre.
set register_gate_box [$register_gate getBBox]
set register_gate_pair [nearest_pair [expr {([$register_gate_box xMin] + [$register_gate_box xMax]) / 2.0 / $dbu}]]
set register_gate_feed [$block findInst clock_pair_$register_gate_pair]
set register_gate_buffer [clock_buffer $trunk_cell [[$register_gate_feed findITerm Y] getNet] 0 0 clock_divider]
set register_gate_near [clock_buffer $trunk_cell [[$register_gate_buffer findITerm Y] getNet] 0 0 clock_divider_near]
[$register_gate findITerm CLK] connect [[$register_gate_near findITerm Y] getNet]
set feed_box [$register_gate_feed getBBox]
$register_gate_buffer setLocation [expr {([$feed_box xMin] + [$register_gate_box xMin]) / 2}] \
  [expr {([$feed_box yMin] + [$register_gate_box yMin]) / 2}]
$register_gate_near setLocation [$register_gate_box xMin] [expr {[$register_gate_box yMin] + ([$register_gate_box yMax] - [$register_gate_box yMin])}]
detailed_placement

# ----------------------------------------------------------------------------
# One target latency
# ----------------------------------------------------------------------------
# Every sink group is brought to one target latency at the slow corner,
# without the OCV derate: each pair's two tiles, whose registers are clocked
# clock_insertion_ps after the tile's clock pin by the routed tile's own
# timing run, each pair's top registers, and the register domain. The target
# is the latest group's mean before any delay, and the others get delay
# buffers ahead of their group buffer, as many as the difference needs,
# until each lies within half a buffer of it.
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

proc register_pins_below {root} {
  set pins {}
  foreach net [register_leaf_nets [list $root]] {
    lappend pins {*}[leaf_sink_pins $net]
  }
  return $pins
}

proc delay_ahead_of {buffer_name name count} {
  global delay_cell
  set block [ord::get_db_block]
  set buffer [$block findInst $buffer_name]
  set box [$buffer getBBox]
  for {set index 0} {$index < $count} {incr index} {
    set feed [[$buffer findITerm A] getNet]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] ${name}_$index]
    set net [odb::dbNet_create $block ${name}_${index}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $net
    $delay setLocation [$box xMin] [$box yMin]
    $delay setPlacementStatus PLACED
  }
}

# Group buffer and register clock pins of each group
set groups {}
dict for {pair pins} $tile_pins_by_pair {
  dict set groups tiles_$pair [list clock_tiles_$pair \
    [lmap iterm $pins {get_pins [[$iterm getInst] getName]/clk}] $tile_insertion_ps]
}
dict for {pair net} $top_nets {
  dict set groups top_$pair [list clock_top_$pair [register_pins_below $net] 0.0]
}
dict for {name net} $clone_buffers {
  dict set groups $name [list $name [register_pins_below $net] 0.0]
}
dict set groups register [list clock_divider [register_pins_below $register_db_net] 0.0]

proc group_means {groups} {
  estimate_parasitics -placement
  set means {}
  dict for {name group} $groups {
    lassign $group buffer pins offset
    dict set means $name [expr {[mean_arrival_ps $pins] + $offset}]
  }
  return $means
}

set target {}
for {set round 0} {$round < 4} {incr round} {
  set means [group_means $groups]
  if {$target eq {}} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
  }
  set delayed 0
  dict for {name mean} $means {
    set count [expr {int(round(($target - $mean) / $delay_step_ps))}]
    utl::info FLW 61 [format "round %d: %-9s mean %6.1f ps, target %6.1f ps, %d delay buffers" \
      $round $name $mean $target $count]
    if {$count > 0} {
      delay_ahead_of [lindex [dict get $groups $name] 0] clock_delay_${name}_$round $count
      incr delayed $count
    }
  }
  if {$delayed == 0} {
    break
  }
}
detailed_placement

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# The stream budgets count from the mean clock arrival at the port
# registers, and each must lie within 50 ps of it. A port register more
# than 20 ps ahead of the mean gets a delay buffer ahead of its clock pin,
# one round at a time.
proc port_register_clock_pins {patterns} {
  set pins {}
  foreach port [get_ports $patterns] {
    set direction [get_property $port direction]
    set frontier [list [get_nets [get_full_name $port]]]
    while {[llength $frontier] > 0} {
      set next {}
      foreach net $frontier {
        if {$direction eq "input"} {
          set ends [get_pins -quiet -of_objects $net -filter "direction == input"]
        } else {
          set ends [get_pins -quiet -of_objects $net -filter "direction == output"]
        }
        foreach end $ends {
          set cell [get_cells -of_objects $end]
          set master [get_property $cell ref_name]
          if {[regexp {^(BUF|INV|HB)} $master]} {
            if {$direction eq "input"} {
              lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } else {
              lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
            }
          } elseif {[string match SDFH* $master]} {
            lappend pins [get_full_name [get_pins [get_full_name $cell]/CLK]]
          }
        }
      }
      set frontier $next
    }
  }
  return [lsort -unique $pins]
}

set port_pins [port_register_clock_pins {s_axis_* m_axis_*}]
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set port_mean [mean_arrival_ps [get_pins $port_pins]]
  set delayed 0
  foreach pin $port_pins {
    set arrival [expr {[get_property [get_pins $pin] arrival_max_rise] / (1.0 + $derate_ocv)}]
    if {$arrival < $port_mean - 20.0} {
      set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
      insert_buffer -buffer_cell $delay_cell -net $net -load_pins [get_pins $pin] \
        -buffer_name clock_port_delay -net_name clock_port_delay_net
      incr delayed
    }
  }
  utl::info FLW 68 [format "port round %d: %d port registers, mean %.1f ps, %d delayed" \
    $round [llength $port_pins] $port_mean $delayed]
  if {$delayed == 0} {
    break
  }
}
detailed_placement

# ----------------------------------------------------------------------------
# Latency budget
# ----------------------------------------------------------------------------
# The budget of the specification's clocking section, measured on the
# placed design at the slow corner without derates: root to each pair tap,
# tap to the tile pins, the tiles' own insertion, tap to the top's leaves,
# and the spread of every group's registers. The lines go to the stage log
# and to reports/clock_budget.txt for the pre-route check.
estimate_parasitics -placement
set budget [open $build_dir/reports/clock_budget.txt w]
set root_arrival [expr {[get_property [get_pins clock_root/Y] arrival_max_rise] / (1.0 + $derate_ocv)}]
puts $budget [format "target %.1f step %.1f" $target $delay_step_ps]
puts $budget [format "root %.1f" $root_arrival]
dict for {pair net} $top_nets {
  set tap [expr {[get_property [get_pins clock_pair_$pair/Y] arrival_max_rise] / (1.0 + $derate_ocv)}]
  set tile_pins [lindex [dict get $groups tiles_$pair] 1]
  set tile_pin [mean_arrival_ps $tile_pins]
  set top_pins [lindex [dict get $groups top_$pair] 1]
  set top_times [lmap pin $top_pins {expr {[get_property $pin arrival_max_rise] / (1.0 + $derate_ocv)}}]
  puts $budget [format "pair %d tap %.1f tile_pin %.1f tile_insertion %.1f top_min %.1f top_mean %.1f top_max %.1f" \
    $pair $tap $tile_pin $tile_insertion_ps [tcl::mathfunc::min {*}$top_times] \
    [mean_arrival_ps $top_pins] [tcl::mathfunc::max {*}$top_times]]
}
set register_pins [lindex [dict get $groups register] 1]
set register_times [lmap pin $register_pins {expr {[get_property $pin arrival_max_rise] / (1.0 + $derate_ocv)}}]
puts $budget [format "register min %.1f mean %.1f max %.1f" [tcl::mathfunc::min {*}$register_times] \
  [mean_arrival_ps $register_pins] [tcl::mathfunc::max {*}$register_times]]
puts $budget [format "ports mean %.1f" [mean_arrival_ps [get_pins $port_pins]]]
dict for {name net} $clone_buffers {
  set pins [lindex [dict get $groups $name] 1]
  set times [lmap pin $pins {expr {[get_property $pin arrival_max_rise] / (1.0 + $derate_ocv)}}]
  puts $budget [format "group %s min %.1f mean %.1f max %.1f" $name [tcl::mathfunc::min {*}$times] \
    [mean_arrival_ps $pins] [tcl::mathfunc::max {*}$times]]
}

# Every register of the top, whichever group it hangs from
set all_times {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ *DF*" *] -filter "name == CLK"] {
  lappend all_times [expr {[get_property $pin arrival_max_rise] / (1.0 + $derate_ocv)}]
}
puts $budget [format "all count %d min %.1f max %.1f" [llength $all_times] \
  [tcl::mathfunc::min {*}$all_times] [tcl::mathfunc::max {*}$all_times]]
close $budget
utl::info FLW 72 "clock budget written to reports/clock_budget.txt"
