# ============================================================================
# stitch_spef.tcl  Parasitics of the nets that cross a tile boundary
# ============================================================================

# OpenSTA keeps one parasitic network for each flat net. Read flat, a net
# that crosses a tile boundary gets the top's part or the tile's part, and
# the one left has no node at the driver or at some loads, so the net is
# timed without its wire. This writes each such net whole: the top's part
# joined to the port net of every tile pin on it, with the tile's pins
# named by their instance path. The file is read after both SPEFs.

lassign $argv top_spef tile_spef output_spef tile_master

# ----------------------------------------------------------------------------
# SPEF reading
# ----------------------------------------------------------------------------
# Names keep their escapes, so lines are split by pattern, never read as
# Tcl lists.
proc fields {line} {
  return [regexp -all -inline {\S+} $line]
}

# Port or pin name as a key, without escapes
proc plain {name} {
  return [string map {\\ {}} $name]
}

# Returns the capacitance and resistance units in pF and ohm, the name map,
# and the nets that keep_net accepts, each as its name and the fields of
# the lines of its CONN, CAP and RES sections.
proc read_spef {file keep_net} {
  set handle [open $file]
  set scale {C 1.0 R 1.0}
  set names [dict create]
  set nets {}
  set section header
  set net {}
  while {[gets $handle line] >= 0} {
    set words [fields $line]
    if {[llength $words] == 0} {
      continue
    }
    switch -- [lindex $words 0] {
      *C_UNIT {
        lassign $words - value unit
        dict set scale C [expr {$value * [dict get {PF 1.0 FF 1e-3 NF 1e3} [string toupper $unit]]}]
      }
      *R_UNIT {
        lassign $words - value unit
        dict set scale R [expr {$value * [dict get {OHM 1.0 KOHM 1e3} [string toupper $unit]]}]
      }
      *NAME_MAP { set section map }
      *PORTS    { set section ports }
      *D_NET {
        set net [list [lindex $words 1] {} {} {}]
        set section conn
      }
      *CONN { set section conn }
      *CAP  { set section cap }
      *RES  { set section res }
      *END {
        if {[$keep_net $net]} {
          lappend nets $net
        }
        set section between
      }
      default {
        switch $section {
          map  { dict set names [lindex $words 0] [lindex $words 1] }
          conn { lset net 1 end+1 $words }
          cap  { lset net 2 end+1 $words }
          res  { lset net 3 end+1 $words }
        }
      }
    }
  }
  close $handle
  return [list $scale $names $nets]
}

# Name with its mapped index replaced, in the form NAME or NAME:SUFFIX
proc resolve {names token} {
  if {[regexp {^(\*[0-9]+)(:.*)?$} $token -> index suffix] && [dict exists $names $index]} {
    return "[dict get $names $index]$suffix"
  }
  return $token
}

proc has_port {net} {
  foreach words [lindex $net 1] {
    if {[lindex $words 0] eq "*P"} {
      return 1
    }
  }
  return 0
}

proc is_tile_pin {words} {
  global tile_master
  return [expr {[lindex $words 0] eq "*I" && [lindex $words end-1] eq "*D" && [lindex $words end] eq $tile_master}]
}

proc has_tile_pin {net} {
  foreach words [lindex $net 1] {
    if {[is_tile_pin $words]} {
      return 1
    }
  }
  return 0
}

# CONN line with the pin renamed, without coordinates or loads
proc conn_line {words pin} {
  set line [list [lindex $words 0] $pin [lindex $words 2]]
  set cell_at [lsearch -exact $words *D]
  if {$cell_at >= 0} {
    lappend line *D [lindex $words [expr {$cell_at + 1}]]
  }
  return [join $line]
}

proc add_ground {ground_var node value} {
  upvar $ground_var ground
  if {[dict exists $ground $node]} {
    set value [expr {[dict get $ground $node] + $value}]
  }
  dict set ground $node $value
}

# ----------------------------------------------------------------------------
# Tile port nets
# ----------------------------------------------------------------------------
lassign [read_spef $tile_spef has_port] tile_scale tile_names tile_nets
set port_nets {}
foreach net $tile_nets {
  foreach words [lindex $net 1] {
    if {[lindex $words 0] eq "*P"} {
      dict set port_nets [plain [lindex $words 1]] $net
    }
  }
}

# ----------------------------------------------------------------------------
# Top nets on tile pins
# ----------------------------------------------------------------------------
lassign [read_spef $top_spef has_tile_pin] top_scale top_names top_nets
if {[llength $top_nets] == 0} {
  puts stderr "stitch_spef: no net of $top_spef reaches a $tile_master pin"
  exit 1
}

# ----------------------------------------------------------------------------
# Stitched nets
# ----------------------------------------------------------------------------
# Joins and inner tile nodes become numbered nodes of the top net, counted
# on from its own highest number. A coupling capacitor is grounded at the
# net's own node, as OpenSTA does by default.
set output [open $output_spef w]
puts $output "*SPEF \"ieee 1481-1999\""
puts $output "*DESIGN \"stitched\""
puts $output "*DATE \"\""
puts $output "*VENDOR \"\""
puts $output "*PROGRAM \"stitch_spef.tcl\""
puts $output "*VERSION \"1\""
puts $output "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\""
puts $output "*DIVIDER /"
puts $output "*DELIMITER :"
puts $output "*BUS_DELIMITER \[\]"
puts $output "*T_UNIT 1 NS"
puts $output "*C_UNIT 1 PF"
puts $output "*R_UNIT 1 OHM"
puts $output "*L_UNIT 1 HENRY"
puts $output ""

set stitched 0
set joined 0
set missing {}
foreach net $top_nets {
  lassign $net top_name top_conn top_cap top_res
  set name [resolve $top_names $top_name]

  # Top part: pins and ports keep their names, each tile pin becomes a join
  set next_id 0
  foreach words [concat $top_cap $top_res] {
    foreach token [lrange $words 1 end-1] {
      if {[regexp {^(.*):([0-9]+)$} [resolve $top_names $token] -> base id] && $base eq $name} {
        set next_id [expr {max($next_id, $id)}]
      }
    }
  }
  set nodes [dict create]
  set conn {}
  set tiles {}
  foreach words $top_conn {
    set pin [resolve $top_names [lindex $words 1]]
    if {[is_tile_pin $words]} {
      regexp {^(.*):([^:]+)$} $pin -> instance port
      lappend tiles [list $instance $port]
      dict set nodes $pin "$name:[incr next_id]"
    } else {
      dict set nodes $pin $pin
      lappend conn [conn_line $words $pin]
    }
  }
  set ground [dict create]
  set resistors {}
  foreach words $top_cap {
    set node [resolve $top_names [lindex $words 1]]
    if {[llength $words] == 4 && ![dict exists $nodes $node] && ![string match "$name:*" $node]} {
      set node [resolve $top_names [lindex $words 2]]
    }
    if {[dict exists $nodes $node]} {
      set node [dict get $nodes $node]
    }
    add_ground ground $node [expr {[lindex $words end] * [dict get $top_scale C]}]
  }
  foreach words $top_res {
    set ends {}
    foreach token [lrange $words 1 2] {
      set node [resolve $top_names $token]
      lappend ends [expr {[dict exists $nodes $node] ? [dict get $nodes $node] : $node}]
    }
    lappend resistors [concat $ends [expr {[lindex $words 3] * [dict get $top_scale R]}]]
  }

  # Tile parts: the port node is the join, inner nodes are renumbered and
  # pins take the instance path
  foreach entry $tiles {
    lassign $entry instance port
    if {![dict exists $port_nets [plain $port]]} {
      lappend missing "$instance:$port"
      continue
    }
    incr joined
    lassign [dict get $port_nets [plain $port]] tile_net tile_conn tile_cap tile_res
    set tile_nodes [dict create]
    foreach words $tile_conn {
      if {[lindex $words 0] eq "*P"} {
        dict set tile_nodes [lindex $words 1] [dict get $nodes "$instance:$port"]
      } else {
        set pin "$instance/[resolve $tile_names [lindex $words 1]]"
        dict set tile_nodes [lindex $words 1] $pin
        lappend conn [conn_line $words $pin]
      }
    }
    foreach words [concat $tile_cap $tile_res] {
      foreach token [lrange $words 1 end-1] {
        if {![dict exists $tile_nodes $token] && [string match "$tile_net:*" $token]} {
          dict set tile_nodes $token "$name:[incr next_id]"
        }
      }
    }
    foreach words $tile_cap {
      set node [lindex $words 1]
      if {![dict exists $tile_nodes $node]} {
        set node [lindex $words 2]
      }
      add_ground ground [dict get $tile_nodes $node] [expr {[lindex $words end] * [dict get $tile_scale C]}]
    }
    foreach words $tile_res {
      lappend resistors [list [dict get $tile_nodes [lindex $words 1]] [dict get $tile_nodes [lindex $words 2]] \
        [expr {[lindex $words 3] * [dict get $tile_scale R]}]]
    }
  }

  set total 0.0
  foreach value [dict values $ground] {
    set total [expr {$total + $value}]
  }
  puts $output "*D_NET $name [format %.6g $total]"
  puts $output "*CONN"
  puts $output [join $conn \n]
  puts $output "*CAP"
  set index 0
  dict for {node value} $ground {
    puts $output "[incr index] $node [format %.6g $value]"
  }
  puts $output "*RES"
  set index 0
  foreach resistor $resistors {
    puts $output "[incr index] [join [lrange $resistor 0 1]] [format %.6g [lindex $resistor 2]]"
  }
  puts $output "*END\n"
  incr stitched
}
close $output

puts "stitch_spef: $stitched nets, $joined tile port nets joined, [llength $missing] tile pins without a port net"
if {[llength $missing] > 0} {
  puts "stitch_spef: first tile pin without a port net: [lindex $missing 0]"
}
