# ============================================================================
# timing_session.tcl  Timing and clock skew session of one mode and corner
# ============================================================================

source flow/lib/kit.tcl

set level       $::env(LEVEL)
set mode        $::env(MODE)
set corner      $::env(CORNER)
set report_file $::env(REPORT)
set scratch_dir [file rootname $report_file]
set session_start [clock seconds]

file mkdir $scratch_dir
set report [open $report_file w]
fconfigure $report -buffering line
suppress_msg 1212 1521

proc note {args} {
  global report
  puts $report [join $args]
}

proc elapsed {} {
  global session_start
  return [expr {[clock seconds] - $session_start}]
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc ps {value} {
  return [format %.1f $value]
}

# Fillers, taps and decaps have no timing view and no connection. They are
# left out of a run-time copy of the netlist, so that the design links
# without black boxes.
proc read_linkable_netlist {netlist name} {
  global scratch_dir
  set copy $scratch_dir/$name.v
  set source [open $netlist]
  set target [open $copy w]
  set dropped 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*[A-Za-z_]\w*\s+\S+\s*\(\s*\)\s*;\s*$} $line]} {
      incr dropped
    } else {
      puts $target $line
    }
  }
  close $source
  close $target
  read_verilog $copy
  file delete $copy
  return $dropped
}

# Register and SRAM clock pins that no rising clock edge reaches
proc count_unclocked {} {
  set pins [all_registers -clock_pins]
  set unclocked 0
  foreach pin $pins {
    if {![finite [get_property $pin arrival_max_rise]]} {
      incr unclocked
    }
  }
  return [list [llength $pins] $unclocked]
}

# Rising edge at every register and SRAM clock pin without the OCV
# derates. The spread is read in the late analysis and in the early one
# apart, and the larger counts. A pin's own early and late arrivals differ
# by the capacitance ranges of the kit's views (about 24 ps at SS through a
# tile), which is no skew between two registers, so the latest late arrival
# is never set against the earliest early one. Scopes map a name to the
# path prefix of their pins, and an empty prefix takes every pin.
proc report_clock_spread {scopes} {
  global corner
  unset_timing_derate
  set analyses {late arrival_max_rise early arrival_min_rise}
  foreach scope [dict keys $scopes] {
    set pins($scope) 0
    set unclocked($scope) 0
    foreach analysis [dict keys $analyses] {
      set earliest($scope,$analysis) {}
      set latest($scope,$analysis) {}
    }
  }
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set times {}
    dict for {analysis property} $analyses {
      dict set times $analysis [get_property $pin $property]
    }
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    dict for {scope prefix} $scopes {
      if {$prefix ne {} && [string first $prefix $name] != 0} {
        continue
      }
      incr pins($scope)
      if {![finite [dict get $times late]] || ![finite [dict get $times early]]} {
        incr unclocked($scope)
        continue
      }
      dict for {analysis time} $times {
        set key $scope,$analysis
        if {$earliest($key) eq {} || $time < [lindex $earliest($key) 0]} {
          set earliest($key) [list $time $name]
        }
        if {$latest($key) eq {} || $time > [lindex $latest($key) 0]} {
          set latest($key) [list $time $name]
        }
        foreach clock $clocks {
          set clock_key "$scope $clock $analysis"
          if {![info exists clock_early($clock_key)] || $time < $clock_early($clock_key)} {
            set clock_early($clock_key) $time
          }
          if {![info exists clock_late($clock_key)] || $time > $clock_late($clock_key)} {
            set clock_late($clock_key) $time
          }
        }
      }
    }
  }

  foreach scope [dict keys $scopes] {
    if {$earliest($scope,late) eq {}} {
      note skew $scope $corner none pins $pins($scope) unclocked $unclocked($scope)
      continue
    }
    set worst {}
    foreach analysis [dict keys $analyses] {
      lassign $earliest($scope,$analysis) early first
      lassign $latest($scope,$analysis) late last
      set spread [expr {$late - $early}]
      if {$worst eq {} || $spread > [lindex $worst 0]} {
        set worst [list $spread $analysis $early $late $first $last]
      }
      note skew_analysis $scope $corner $analysis [ps $spread] earliest [ps $early] latest [ps $late]
    }
    lassign $worst spread analysis early late first last
    note skew $scope $corner [ps $spread] pins $pins($scope) \
      unclocked $unclocked($scope) analysis $analysis earliest [ps $early] latest [ps $late]
    note skew_ends $scope $corner $first $last
    foreach key [lsort [array names clock_early "$scope * late"]] {
      set clock [lindex $key 1]
      set late_spread [expr {$clock_late($key) - $clock_early($key)}]
      set early_key "$scope $clock early"
      set early_spread [expr {$clock_late($early_key) - $clock_early($early_key)}]
      set use [expr {$late_spread >= $early_spread ? $key : $early_key}]
      note skew_clock $scope $corner $clock [ps [expr {max($late_spread, $early_spread)}]] \
        analysis [lindex $use 2] earliest [ps $clock_early($use)] latest [ps $clock_late($use)]
    }
  }
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The SRAM has one view, which serves every corner.
define_corners $corner
foreach file [concat [kit_liberty $corner] [list $sram_liberty]] {
  read_liberty -corner $corner $file
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------
# The array is read flat: both netlists, and each tile's parasitics read
# under its instance path.
if {$level eq "mac_array"} {
  set dropped [read_linkable_netlist $::env(TILE_NETLIST) mac_tile]
  incr dropped [read_linkable_netlist $::env(TOP_NETLIST) mac_array]
  link_design -no_black_boxes mac_array
  set tiles [get_cells -filter "ref_name == mac_tile" *]
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
  }
  # A net across a tile boundary is read last from the stitched file,
  # which replaces the part that either SPEF gave it.
  if {$::env(TOP_SPEF) ne ""} {
    read_spef $::env(TOP_SPEF)
    read_spef $::env(BOUNDARY_SPEF)
    note parasitics $mode $corner top read
  } else {
    note parasitics $mode $corner top omitted
  }
} else {
  set dropped [read_linkable_netlist $::env(TILE_NETLIST) mac_tile]
  link_design -no_black_boxes mac_tile
  set tiles {}
  read_spef $::env(TILE_SPEF)
}
note design $mode $corner tiles [llength $tiles] \
  cells [sta::network_leaf_instance_count] left_out $dropped

# Drivers of loaded nets that no SPEF annotates, and drivers whose
# parasitics miss some of their loads. The report lists drivers one space
# in and the missing loads two spaces in. Outputs without a load, such as
# those of the tree's dummy loads, have no parasitics and are not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation_text [sta::redirect_string_end]
set unannotated 0
set partial 0
set section {}
foreach line [split $annotation_text \n] {
  if {[regexp {^Found [0-9]+ (partially )?unannotated} $line -> partially]} {
    set section [expr {$partially eq {} ? "whole" : "partial"}]
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    if {$section eq "partial"} {
      incr partial
      continue
    }
    set pin [sta::find_pin [string map {\\ {}} $name]]
    set net [expr {$pin eq "NULL" ? {} : [get_nets -quiet -of_objects $pin]}]
    if {$pin eq "NULL" || ($net ni {{} NULL} && [llength [sta::net_load_pins $net]] > 0)} {
      incr unannotated
    }
  }
}
note annotation $mode $corner unannotated $unannotated partial $partial

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Port budgets count from the registers' mean clock arrival once the tree
# is built, as in the flow and at sign-off.
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]

# An ICG whose scan enable is held at 1 passes no rising edge in OpenSTA,
# so its registers would be timed on the falling edge only. Such enables
# get case analysis 0: the clock then passes as a gated clock, and the
# functional enable is checked as in operation.
set held_enables {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] \
               -filter "lib_pin_name == SE"] {
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    lappend held_enables $pin
  }
}
if {[llength $held_enables] > 0} {
  set_case_analysis 0 $held_enables
}

if {[info exists ::env(CASE_SCRIPT)] && $::env(CASE_SCRIPT) ne ""} {
  source $::env(CASE_SCRIPT)
  note case $mode $corner $::env(CASE_SCRIPT)
}
note loaded $mode $corner [elapsed] s

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
lassign [count_unclocked] clock_pins unclocked
note registers $mode $corner clock_pins $clock_pins no_rising_edge $unclocked \
  enables_freed [llength $held_enables]

# The typical corner is read for the skew alone.
if {$level eq "mac_array" && $corner ne "tt"} {
  set scene [sta::find_scene $corner]
  foreach {check min_max} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
    if {[finite $worst]} {
      note slack $mode $corner $check wns [ps $worst] tns [ps $total]
    } else {
      note slack $mode $corner $check wns none tns none
    }
  }

  # Worst paths across a tile boundary, through any tile pin but the clock
  set boundary {}
  foreach pin [get_pins -of_objects $tiles] {
    if {![string match */clk [get_full_name $pin]]} {
      lappend boundary $pin
    }
  }
  foreach {check min_max} {setup max hold min} {
    foreach path_end [find_timing_paths -path_delay $min_max -through $boundary \
                        -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
      set start [get_full_name [[[$path_end path] start_path] pin]]
      note crossing $mode $corner $check [ps [sta::time_sta_ui [$path_end slack]]] \
        $start [get_full_name [$path_end pin]]
    }
  }
  note timed $mode $corner [elapsed] s
}

# ----------------------------------------------------------------------------
# Clock skew
# ----------------------------------------------------------------------------
if {$mode eq "func"} {
  if {$level eq "mac_array"} {
    set scopes [dict create array {}]
    foreach tile $tiles {
      dict set scopes [get_full_name $tile] [get_full_name $tile]/
    }
  } else {
    set scopes [dict create tile {}]
  }
  report_clock_spread $scopes
}

note done $mode $corner [elapsed] s
close $report
