# ============================================================================
# global_place.tcl  Timing-driven global placement and scan chains
# ============================================================================

source flow/lib/common.tcl
source flow/lib/dft.tcl

load_design 2_pdn
set_dont_use $dont_use_cells

# ABC's fanout buffers are removed, so that placement and repair rebuild
# the trees from real distances.
remove_buffers

# A level may give its own placement flags in place of these, for example
# to start from registers that its floorplan has seeded.
if {![info exists place_flags]} {
  set place_flags {-timing_driven -routability_driven}
}
# Standard cells that a level's floorplan anchored (FIRM) hold their place
# through global placement and are free again for legalization and repair
set anchored {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    lappend anchored $inst
  }
}
global_placement {*}$place_flags -density $place_density
foreach inst $anchored {
  $inst setPlacementStatus PLACED
}
utl::info FLW 15 "[llength $anchored] anchored cells held through global placement"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Output registers at their pins
# ----------------------------------------------------------------------------
# Where a level's port budgets count on outputs that leave a register by the
# pin, each flop that drives an output port, directly or through the
# inverter that its inverting output needs, moves to the pin when it lies
# more than output_register_reach_um from it, and the inverter with it.
# Legalization and repair then place the logic ahead of the flop.
if {[info exists output_register_reach_um]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set chain {}
    set net [$bterm getNet]
    while {$net ne "NULL" && [llength $chain] < 3} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      lappend chain $driver
      if {[[$driver getMaster] isSequential]} {
        break
      }
      if {![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
        set chain {}
        break
      }
      set net NULL
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
    if {[llength $chain] == 0 || ![[[lindex $chain end] getMaster] isSequential]} {
      continue
    }
    set pin_box [$bterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
    set box [[lindex $chain end] getBBox]
    if {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y) > $output_register_reach_um * $dbu} {
      foreach inst $chain {
        $inst setLocation $pin_x $pin_y
      }
      incr moved
    }
  }
  utl::info FLW 14 "$moved output registers moved to their pins"
}

# ----------------------------------------------------------------------------
# Scan chains and port buffers
# ----------------------------------------------------------------------------
# Parasitics are estimated again between the two edits, or the port
# buffering leaves them inconsistent (EST-0104).
if {[llength $scan_in_ports] > 0} {
  stitch_scan_chains $build_dir/1_synth.sync $scan_column_width
  estimate_parasitics -placement
}
# buffer_ports leaves out inputs held by case analysis, which would leave
# scan_en and mbist_en without an input buffer. They are freed for it and
# held again after.
set held [held_inputs]
if {[llength $held] > 0} {
  unset_case_analysis [get_ports $held]
}
buffer_ports
read_constraints
estimate_parasitics -placement

global_connect
check_design
report_design 3_1_global_place
save_design 3_1_global_place
