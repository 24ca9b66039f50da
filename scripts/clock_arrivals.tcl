# ============================================================================
# clock_arrivals.tcl  Flat clock arrivals and crossing slack by sink group
# ============================================================================

# The session's own report comes first, as make writes it. The lines below
# go to ARRIVALS, from the design that it loaded; the session closed its
# report, so progress goes to the log.
source scripts/timing_session.tcl

set listing [open $::env(ARRIVALS) w]
set tile_prefixes {}
foreach tile $tiles {
  dict set tile_prefixes [get_full_name $tile]/ $tile
}

proc entry {args} {
  global listing
  puts $listing $args
}

# ----------------------------------------------------------------------------
# Sink groups
# ----------------------------------------------------------------------------
# A clock net belongs to the group of the buffer that the tree stage set its
# latency at (flow/mac_array/clock.tcl), found back through buffers, gates
# and muxes. Behind the register clock gate the group is its buffer's with
# .domain added: the register domain takes that clock in the functional
# mode only, since in shift its mux passes the core clock from the root.
set group_buffer_pattern {^(clock_tiles_[0-9]+|clock_top_[0-9]+|clone_[0-9]+_clock_top_[0-9]+|clock_divider)$}

proc net_group {net {depth 0}} {
  global net_groups group_buffer_pattern
  set name [get_full_name $net]
  if {[info exists net_groups($name)]} {
    return $net_groups($name)
  }
  set group root
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 1 && $depth < 64} {
    set cell [get_cells -of_objects $driver]
    set cell_name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[regexp $group_buffer_pattern $cell_name]} {
      set group $cell_name
    } else {
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      if {[regexp {^ICG} $master]} {
        set inputs [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
      }
      foreach input $inputs {
        set input_net [get_nets -quiet -of_objects $input]
        if {$input_net eq {}} {
          continue
        }
        set group [net_group $input_net [expr {$depth + 1}]]
        if {$group ne "root"} {
          break
        }
      }
      if {[regexp {^ICG} $master] && $group eq "clock_divider"} {
        set group $group.domain
      }
    }
  }
  set net_groups($name) $group
  return $group
}

proc tile_of {name} {
  global tile_prefixes
  dict for {prefix tile} $tile_prefixes {
    if {[string first $prefix $name] == 0} {
      return $tile
    }
  }
  return {}
}

# A tile's clock pin is found on the net of its pair's tile buffer, since
# the net of a hierarchical pin may be the one inside the tile.
foreach cell [get_cells -quiet clock_tiles_*] {
  set buffer [get_full_name $cell]
  if {![regexp $group_buffer_pattern $buffer]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [sta::find_pin $buffer/Y]]] {
    if {[regexp {^(.*)/clk$} [get_full_name $pin] -> tile_name]} {
      set tile_groups($tile_name) $buffer
    }
  }
}
foreach tile $tiles {
  if {![info exists tile_groups([get_full_name $tile])]} {
    set clock_pin [sta::find_pin [get_full_name $tile]/clk]
    set tile_groups([get_full_name $tile]) [net_group [get_nets -of_objects $clock_pin]]
  }
}

# Group of a register's clock pin, or of an input port
proc clock_pin_group {pin} {
  global tile_groups
  if {[$pin is_top_level_port]} {
    return port
  }
  set tile [tile_of [get_full_name $pin]]
  if {$tile ne {}} {
    return $tile_groups([get_full_name $tile])
  }
  return [net_group [get_nets -of_objects $pin]]
}

# A path starts at a register's output and ends at its data pin; either
# takes the group of the register's clock pin.
proc register_group {pin} {
  global register_groups
  if {[$pin is_top_level_port]} {
    return port
  }
  set inst [get_full_name [get_cells -of_objects $pin]]
  if {![info exists register_groups($inst)]} {
    set clock_pin [sta::find_pin $inst/CLK]
    set register_groups($inst) [expr {$clock_pin eq "NULL" ? [clock_pin_group $pin] : [clock_pin_group $clock_pin]}]
  }
  return $register_groups($inst)
}

foreach tile $tiles {
  entry tile [get_full_name $tile] $tile_groups([get_full_name $tile])
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# The functional session has just read the spread without derates, and the
# arrivals are listed as it read them, with each pin's leaf driver.
if {$mode eq "func"} {
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set net [get_nets -quiet -of_objects $pin]
    set leaf {}
    if {$net ne {}} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] == 1} {
        set leaf [get_full_name [get_cells -of_objects $driver]]
      }
    }
    entry pin $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
      [clock_pin_group $pin] $leaf
  }

  # Delay buffers of the tree stage, and those ahead of each group buffer
  foreach cell [get_cells -quiet clock_delay_*] {
    set input [sta::find_pin [get_full_name $cell]/A]
    set output [sta::find_pin [get_full_name $cell]/Y]
    entry delay [get_full_name $cell] [get_property $cell ref_name] \
      [get_property $input arrival_max_rise] [get_property $output arrival_max_rise] \
      [get_property $input arrival_min_rise] [get_property $output arrival_min_rise]
  }
  foreach cell [get_cells -quiet clock_*] {
    set name [get_full_name $cell]
    if {![regexp $group_buffer_pattern $name]} {
      continue
    }
    set chain {}
    set input [sta::find_pin $name/A]
    while {1} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
      if {[llength $driver] != 1} {
        break
      }
      set feed [get_full_name [get_cells -of_objects $driver]]
      if {![string match clock_delay_* $feed]} {
        break
      }
      lappend chain $feed
      set input [sta::find_pin $feed/A]
    }
    entry chain $name [get_property [sta::find_pin $name/A] arrival_max_rise] $chain
  }
  puts "arrivals $mode $corner [elapsed] s"

  # The derates come back for the slack below, as the constraints set them
  read_sdc constraints/${level}_common.sdc
}

# ----------------------------------------------------------------------------
# Crossing slack
# ----------------------------------------------------------------------------
# Worst slack between two groups, each way: paths launched by each group's
# top registers, and paths out through each tile pair's pins. Paths inside a
# tile are left out, and so are paths with more slack than a group's clock
# can move.
set slack_bound {max 120 min 80}
set top_pins {}
set tile_outputs {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[tile_of $name] eq {}} {
    dict lappend top_pins [clock_pin_group $pin] $pin
  }
}
foreach tile $tiles {
  foreach pin [get_pins -of_objects $tile -filter "direction == output"] {
    dict lappend tile_outputs $tile_groups([get_full_name $tile]) $pin
  }
}
if {$corner ne "tt"} {
  foreach {check min_max} {setup max hold min} {
    entry worst $check [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $min_max]]
    set worst {}
    foreach {kind sets} [list from $top_pins through $tile_outputs] {
      dict for {group pins} $sets {
        foreach path_end [find_timing_paths -path_delay $min_max -$kind $pins \
                            -group_path_count 1000000 -endpoint_path_count 1 \
                            -slack_max [dict get $slack_bound $min_max]] {
          set start [[[$path_end path] start_path] pin]
          set end [$path_end pin]
          set key "[register_group $start] [register_group $end]"
          set slack [sta::time_sta_ui [$path_end slack]]
          if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $slack [get_full_name $start] [get_full_name $end]]
          }
        }
      }
    }
    dict for {key found} $worst {
      lassign $key from to
      if {$from ne $to} {
        entry crossing $check $from $to {*}$found
      }
    }
  }
  puts "crossings $mode $corner [elapsed] s"
}
close $listing
