# ============================================================================
# clock.tcl  Tile root gate, clock gates and clock tree
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set clock_port        clk
set tree_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set root_buffer       BUFx12f_ASAP7_75t_L
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set balance_buffer    BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

proc gated_net {gate} {
  return [[$gate findITerm GCLK] getNet]
}

# The root gate is the one on the clock port's net whose gated clock feeds
# the other gates.
set port_net [[$block findBTerm $clock_port] getNet]
set root_gate NULL
foreach gate [clock_gates] {
  if {[[$gate findITerm CLK] getNet] ne $port_net} {
    continue
  }
  foreach iterm [[gated_net $gate] getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set root_gate $gate
    }
  }
}
if {$root_gate eq "NULL"} {
  utl::error FLW 50 "no root clock gate on $clock_port"
}

proc place_cell {inst x y} {
  global dbu
  set master [$inst getMaster]
  set site [expr {round(0.054 * $dbu)}]
  set row [expr {round(0.270 * $dbu)}]
  set x [expr {round(($x - [$master getWidth] / 2.0) / $site) * $site}]
  set y [expr {round($y / double($row)) * $row}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The root gate sits on the first row beside the clock pin, so that the
# ungated clock stays a short stub and the whole tree is gated.
set pin_box [[$block findBTerm $clock_port] getBBox]
set core    [$block getCoreArea]
place_cell $root_gate [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$core yMin]
utl::info FLW 51 [format "root gate %s at %.2f um" [$root_gate getName] \
  [ord::dbu_to_microns [[$root_gate getBBox] xMin]]]

# Every other gate moves to the middle of its registers, where its branch
# of the tree starts.
foreach gate [clock_gates] {
  if {$gate eq $root_gate} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[gated_net $gate] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [iterm_xy $iterm] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  place_cell $gate [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The tree is built without non-default rules, which repair_timing cannot
# handle on a clock net (ODB-0445).
set sram_clocks [detach_macro_clocks $sram_master]
clock_tree_synthesis -buf_list $tree_buffers -root_buf $root_buffer \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
  -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]
attach_macro_clocks $sram_clocks $sram_clock_buffer $macro_halo 60.0

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# The tree builder levels the gated branches only roughly. Leaf nets whose
# first register is clocked more than 30 ps ahead of the latest get a BUFx4,
# about 35 ps, in up to four rounds.
balance_leaves $port_net $balance_buffer 30.0 35.0

detailed_placement
check_placement -verbose
