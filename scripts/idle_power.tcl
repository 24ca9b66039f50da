# ============================================================================
# idle_power.tcl  Array power over one window from netlist activity
# ============================================================================

source flow/lib/kit.tcl

# ----------------------------------------------------------------------------
# Views and design
# ----------------------------------------------------------------------------
foreach file [kit_liberty tt] {
  read_liberty $file
}
read_liberty $sram_liberty

read_verilog $::env(POWER_TILE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design mac_array

read_sdc $::env(POWER_SDC)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Every tile instance takes the tile's own extraction. Without a file the
# loads are the pins alone, which the report states.
set tiles [get_cells -filter "ref_name == mac_tile" *]
if {$::env(POWER_TOP_SPEF) ne ""} {
  read_spef $::env(POWER_TOP_SPEF)
  puts "POWER parasitics top $::env(POWER_TOP_SPEF)"
} else {
  puts "POWER parasitics top none"
}
if {$::env(POWER_TILE_SPEF) ne ""} {
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(POWER_TILE_SPEF)
  }
  puts "POWER parasitics tile $::env(POWER_TILE_SPEF) on [llength $tiles] instances"
} else {
  puts "POWER parasitics tile none"
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
read_saif -scope dut $::env(POWER_SAIF)

# The annotation report counts pins by origin, one line each.
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set annotated 0
set unannotated 0
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
    if {$origin eq "unannotated"} {
      set unannotated [expr {$unannotated + $count}]
    } else {
      set annotated [expr {$annotated + $count}]
    }
  }
}
puts -nonewline $annotation
puts "POWER annotated_pins $annotated"
puts "POWER unannotated_pins $unannotated"

sta::redirect_string_begin
report_activity_annotation -report_unannotated
set unannotated_list [lrange [split [sta::redirect_string_end] "\n"] 3 12]
foreach line $unannotated_list {
  if {[string trim $line] ne ""} {
    puts "POWER unannotated [string trim $line]"
  }
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
report_power -digits 4

# design_power gives internal, switching, leakage and total for the sum,
# then for the sequential, combinational, clock, macro and pad groups.
set groups {total sequential combinational clock macro pad}
set values [sta::design_power [sta::cmd_scene]]
foreach group $groups {
  foreach kind {internal switching leakage total} {
    set power($group,$kind) [expr {[lindex $values 0] * 1e3}]
    set values [lrange $values 1 end]
  }
  puts [format "POWER %-13s internal %9.4f switching %9.4f leakage %9.4f total %9.4f mW" \
    $group $power($group,internal) $power($group,switching) $power($group,leakage) $power($group,total)]
}
set cell_power [expr {$power(total,total) - $power(macro,total) - $power(pad,total)}]
set cell_leakage [expr {$power(total,leakage) - $power(macro,leakage) - $power(pad,leakage)}]
puts [format "POWER cell_mw %.4f" $cell_power]
puts [format "POWER cell_leakage_mw %.4f" $cell_leakage]

# ----------------------------------------------------------------------------
# Contributors
# ----------------------------------------------------------------------------
set scene [sta::cmd_scene]

# Cells are summed by the first part of their name, which the flattened
# netlists keep from the RTL hierarchy, over all tiles together. Each tile
# instance gets its own sum as well.
foreach instance [sta::network_leaf_instances] {
  if {[get_property $instance ref_name] eq $sram_master} {
    continue
  }
  set path [split [get_full_name $instance] /]
  set level [expr {[llength $path] > 1 ? "mac_tile" : "mac_array"}]
  set name [lindex $path end]
  if {[regexp {^(clkbuf|clkload|clknet|clock_balance|macro_clock|delaybuf)} $name]} {
    set unit "clock tree"
  } elseif {[regexp {^_\d+_} $name] || [regexp {^(place|rebuffer|split|clone|wire|max_length|fanout|load_slew|hold|input|output)\d} $name]} {
    set unit "synthesis and repair cells"
  } else {
    set unit [lindex [split $name .] 0]
    regsub {\$.*} $unit {} unit
  }
  set key "$level $unit"
  lassign [sta::instance_power $instance $scene] internal switching leakage total
  if {![info exists unit_power($key)]} {
    set unit_power($key) {0 0 0}
  }
  lassign $unit_power($key) unit_total unit_leakage unit_count
  set unit_power($key) [list [expr {$unit_total + $total}] [expr {$unit_leakage + $leakage}] [expr {$unit_count + 1}]]
  set part [expr {[llength $path] > 1 ? [lindex $path 0] : "mac_array"}]
  set part_power($part) [expr {[info exists part_power($part)] ? $part_power($part) + $total : $total}]
}
foreach part [lsort -dictionary [array names part_power]] {
  puts [format "POWER part %-20s %9.4f mW" $part [expr {$part_power($part) * 1e3}]]
}

set ranking {}
foreach key [array names unit_power] {
  lappend ranking [list $key {*}$unit_power($key)]
}
set ranking [lsort -real -decreasing -index 1 $ranking]
foreach entry [lrange $ranking 0 14] {
  lassign $entry key total leakage count
  puts [format "POWER unit %-40s %7d cells %9.4f mW (leakage %.4f)" $key $count [expr {$total * 1e3}] [expr {$leakage * 1e3}]]
}
