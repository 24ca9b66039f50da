# ============================================================================
# dft.tcl  Scan flop replacement and chain stitching
# ============================================================================

# ----------------------------------------------------------------------------
# Flop replacement
# ----------------------------------------------------------------------------
# Each DFFHQN becomes the SDFH of the same drive and flavour. Both have an
# inverting output only, so QN keeps its net and the function is unchanged.
# SI loops back to the flop's own QN until the chains are stitched, which
# ties it without a cell.
proc replace_scan_flops {} {
  global scan_flop_map scan_enable_port
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[0-9]+)_ASAP7_75t_(\w+)$} $master_name -> flop flavour]} {
      continue
    }
    if {![dict exists $scan_flop_map $flop]} {
      utl::error FLW 10 "no scan flop for $master_name"
    }
    set scan_master [$db findMaster [dict get $scan_flop_map $flop]_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {D CLK QN} {
      [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_inst findITerm SE] connect $enable_net
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr count
  }
  # The register port's output flops have an asynchronous clear, which no
  # scan flop of the kit has, so they stay out of the chains.
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock]
        && ![regexp {^(SDFH|ICG|DFFASRHQN)} [$master getName]]} {
      utl::error FLW 11 "flop [$inst getName] ([$master getName]) has no scan version"
    }
  }
  utl::info FLW 12 "replaced $count flops by scan flops"
}

# ----------------------------------------------------------------------------
# Chain stitching
# ----------------------------------------------------------------------------
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders flops in upright columns, up one column and down the next. An even
# column count brings the chain back to the south edge, where its ports are.
proc snake_order {flops column_width} {
  set xs {}
  foreach inst $flops {
    lappend xs [lindex [inst_centre $inst] 0]
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set width [expr {$column_width * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set columns [expr {max(2, 2 * int(ceil(($x_max - $x_min + 1) / (2.0 * $width))))}]
  set pitch [expr {($x_max - $x_min + 1) / double($columns)}]
  set keyed {}
  foreach inst $flops {
    lassign [inst_centre $inst] x y
    set column [expr {min($columns - 1, int(($x - $x_min) / $pitch))}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# A chain must not end on a synchronizer flop, whose first stage can be
# metastable: the last flop that is not in a synchronizer moves to the end.
proc move_synchronizers_from_end {chain sync_paths} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    set name [[lindex $chain $index] getName]
    set in_sync 0
    foreach path $sync_paths {
      if {[string first "$path." $name] == 0} {
        set in_sync 1
      }
    }
    if {!$in_sync} {
      break
    }
  }
  set last [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $last]]
}

# Scan flops clocked from the net of the cell that drives a port, through
# buffers and gates: the register domain behind its clock mux
proc flops_behind_port_clock {port} {
  set flops {}
  set queue [list [sta::sta_to_db_net [get_nets -of_objects [port_clock_source $port]]]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend flops [$inst getName]
      } elseif {[regexp {^(ICG|BUF|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

# The timer gives a top-level port's pin no net, so the net on a port is
# looked up by the database's name for it.
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  return [sta::find_net [$net getName]]
}

proc net_pins {net} {
  set pins {}
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    lappend pins [$iterator next]
  }
  $iterator finish
  return $pins
}

# Chains run from scan_in[c] through SI and QN to scan_out[c]. Where the
# scan input already feeds a hardened block's chain, the level's own flops
# are put ahead of it and the block drives the scan output. Elsewhere the
# tie that held the scan output low in the RTL is removed. Flops are shared
# out west to east, in the order of the chains' blocks or ports. The edits
# go through the timer's netlist commands, which keep placed parasitics
# consistent.
#
# In shift mode the register domain is clocked through its own mux and tree
# ahead of the core registers, so a link from one of its flops into a core
# flop misses hold by the difference. Where a level names scan_tail_port,
# the flops clocked behind that port's clock source form the tail of their
# chain, after the hardened block's chain and just ahead of the scan
# output, so that no register-domain flop feeds a core flop.
proc stitch_scan_chains {sync_file column_width} {
  global scan_in_ports scan_out_ports scan_tail_port
  set block [ord::get_db_block]
  set tail_flops {}
  if {[info exists scan_tail_port]} {
    set tail_flops [flops_behind_port_clock $scan_tail_port]
  }
  set sync_paths {}
  if {[file exists $sync_file]} {
    set handle [open $sync_file]
    set sync_paths [split [string trim [read $handle]] \n]
    close $handle
  }

  set timer_insts {}
  foreach cell [get_cells *] {
    dict set timer_insts [[sta::sta_to_db_inst $cell] getName] $cell
  }

  # Chain order
  set chain_keys {}
  set onward {}
  for {set chain 0} {$chain < [llength $scan_in_ports]} {incr chain} {
    set name [lindex $scan_in_ports $chain]
    set key [[[$block findBTerm $name] getBBox] xMin]
    set loads {}
    set in_net [port_net $name]
    if {$in_net ne "NULL"} {
      foreach pin [net_pins $in_net] {
        if {[$pin is_load] && ![$pin is_top_level_port]} {
          lappend loads $pin
        }
      }
    }
    if {[llength $loads] > 0} {
      set key [lindex [inst_centre [sta::sta_to_db_inst [[lindex $loads 0] instance]]] 0]
    }
    lappend chain_keys [list $chain $key]
    dict set onward $chain $loads
  }

  set flops {}
  foreach inst [scan_flops] {
    lappend flops [list [lindex [inst_centre $inst] 0] $inst]
  }
  set flops [lsort -integer -index 0 $flops]
  set size [expr {int(ceil([llength $flops] / double([llength $scan_in_ports])))}]

  set group 0
  foreach entry [lsort -integer -index 1 $chain_keys] {
    set chain [lindex $entry 0]
    set members {}
    foreach flop [lrange $flops [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
      lappend members [lindex $flop 1]
    }
    incr group
    set tail {}
    set head {}
    foreach inst $members {
      if {[$inst getName] in $tail_flops} {
        lappend tail $inst
      } else {
        lappend head $inst
      }
    }
    set members [move_synchronizers_from_end [snake_order $head $column_width] $sync_paths]
    if {[llength $tail] > 0} {
      set tail [move_synchronizers_from_end [snake_order $tail $column_width] $sync_paths]
    }

    set in_name [lindex $scan_in_ports $chain]
    set in_net [port_net $in_name]
    if {$in_net eq "NULL"} {
      set in_net [make_net scan_chain_${chain}_in]
      connect_pin $in_net [get_ports $in_name]
    }
    set previous_net $in_net
    set length 0
    set previous_xy {}
    foreach inst $members {
      set xy [inst_centre $inst]
      if {$previous_xy ne {}} {
        set length [expr {$length + abs([lindex $xy 0] - [lindex $previous_xy 0])
                                   + abs([lindex $xy 1] - [lindex $previous_xy 1])}]
      }
      set previous_xy $xy
      set timer_inst [dict get $timer_insts [$inst getName]]
      set si [$timer_inst find_pin SI]
      disconnect_pin [$si net] $si
      connect_pin $previous_net $si
      set previous_net [[$timer_inst find_pin QN] net]
    }

    set out_name [lindex $scan_out_ports $chain]
    if {[llength [dict get $onward $chain]] > 0} {
      foreach pin [dict get $onward $chain] {
        disconnect_pin $in_net $pin
        connect_pin $previous_net $pin
      }
    } else {
      set out_port [get_ports $out_name]
      set old_net [port_net $out_name]
      if {$old_net ne "NULL"} {
        disconnect_pin $old_net $out_port
        set drivers {}
        set loads 0
        foreach pin [net_pins $old_net] {
          if {[$pin is_driver]} {
            lappend drivers $pin
          } else {
            incr loads
          }
        }
        foreach driver $drivers {
          set driver_inst [$driver instance]
          if {$loads == 0 && [string match TIE* [get_name [$driver_inst cell]]]} {
            delete_instance $driver_inst
          }
        }
        if {$loads == 0} {
          delete_net $old_net
        }
      }
      connect_pin $previous_net $out_port
    }
    if {[llength $tail] > 0} {
      # The link from the block's scan output into the tail gets a net of its
      # own. Left on the port's net once the port moves to the tail's end, it
      # kept the port's name, and the written netlist joined the block's pin
      # to the port (two drivers on the scan output in A11).
      set out_port [get_ports $out_name]
      set port_side [port_net $out_name]
      set previous_net [make_net scan_chain_${chain}_tail]
      foreach pin [net_pins $port_side] {
        if {![$pin is_top_level_port]} {
          disconnect_pin $port_side $pin
          connect_pin $previous_net $pin
        }
      }
      disconnect_pin $port_side $out_port
      delete_net $port_side
      foreach inst $tail {
        set timer_inst [dict get $timer_insts [$inst getName]]
        set si [$timer_inst find_pin SI]
        disconnect_pin [$si net] $si
        connect_pin $previous_net $si
        set previous_net [[$timer_inst find_pin QN] net]
      }
      connect_pin $previous_net $out_port
    }
    utl::info FLW 13 [format "chain %d: %d flops and %d at the tail, %s to %s, %.0f um between flops" \
      $chain [llength $members] [llength $tail] $in_name $out_name [ord::dbu_to_microns $length]]
  }
}
