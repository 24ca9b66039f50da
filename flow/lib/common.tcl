# ============================================================================
# common.tcl  Shared OpenROAD procedures of the flow
# ============================================================================

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set sdc_file  $::env(SDC_FILE)
source flow/lib/kit.tcl
source flow/$level/setup.tcl

set_thread_count $::env(THREADS)
file mkdir $build_dir/reports
suppress_message STA 1212

# ----------------------------------------------------------------------------
# Views and design
# ----------------------------------------------------------------------------
proc read_libraries {{corner_list {}}} {
  global corners macro_liberty
  if {$corner_list eq {}} {
    set corner_list $corners
  }
  define_corners {*}$corner_list
  foreach corner $corner_list {
    foreach file [concat [kit_liberty $corner] $macro_liberty($corner)] {
      read_liberty -corner $corner $file
    }
  }
}

proc read_layouts {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
  }
}

# Timing is judged with late derates at ss and early derates at ff. The SRAM
# has a typical view only, so it is derated twice as far.
proc read_constraints {{file {}}} {
  global sdc_file derate_ocv derate_sram sram_master set_rc_tcl
  if {$file eq {}} {
    set file $sdc_file
  }
  read_sdc $file
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early $kind [expr {1.0 - $derate_ocv}]
    set_timing_derate -late  $kind [expr {1.0 + $derate_ocv}]
  }
  set srams [get_cells -quiet -hierarchical -filter "ref_name == $sram_master"]
  if {[llength $srams] > 0} {
    set_timing_derate -early -cell_delay [expr {1.0 - $derate_sram}] $srams
    set_timing_derate -late  -cell_delay [expr {1.0 + $derate_sram}] $srams
  }
  source $set_rc_tcl
}

proc set_layers {} {
  global min_routing_layer max_routing_layer min_clock_layer
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
}

proc load_design {stage} {
  global build_dir
  read_libraries
  read_db $build_dir/$stage.odb
  read_constraints
  if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_layers
  }
}

proc save_design {stage} {
  global build_dir
  if {[llength [[ord::get_db_block] getGlobalConnects]] > 0} {
    global_connect
  }
  write_db $build_dir/$stage.odb
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
proc find_macros {master_name {name_pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name
        && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc is_physical_only {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

# Standard-cell area without macros, taps and fill
proc cell_area_um2 {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![is_physical_only $master]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

# Test inputs that the flow's constraints hold by case analysis
proc held_inputs {} {
  set held {}
  foreach port [all_inputs] {
    if {[sta::pin_case_logic_value [sta::find_pin [get_full_name $port]]] in {0 1}} {
      lappend held [get_full_name $port]
    }
  }
  return $held
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Stops the stage on an unconstrained endpoint, a constraint that matches
# nothing, a macro off the grid or outside the core, or an unconnected supply.
proc check_design {} {
  global build_dir sdc_file
  set failures {}

  with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints -no_clock}
  if {[string trim $setup_text] ne {}} {
    lappend failures "timing setup:\n$setup_text"
  }

  # The command is evaluated inside with_output_to_variable, so it carries
  # its own arguments.
  with_output_to_variable sdc_text [list read_constraints $sdc_file]
  foreach line [split $sdc_text \n] {
    if {[regexp {not found|matches nothing|no .* match} $line]} {
      lappend failures "constraint: $line"
    }
  }

  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend failures "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend failures "macro [$inst getName] is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro [$inst getName] lies outside the core"
    }
  }
  foreach first $macros {
    foreach second $macros {
      set a [$first getBBox]
      set b [$second getBBox]
      if {[string compare [$first getName] [$second getName]] < 0
          && min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin])
          && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])} {
        lappend failures "macros [$first getName] and [$second getName] overlap"
      }
    }
  }

  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
      lappend failures "grid $net: $message"
    }
  }

  file delete $build_dir/reports/check_design.txt
  if {[llength $failures] > 0} {
    set report [open $build_dir/reports/check_design.txt w]
    puts $report [join $failures \n]
    close $report
    utl::error FLW 1 "[llength $failures] design check failures, first: [lindex $failures 0]"
  }
  puts "check_design: clean"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc worst_slack_ps {corner min_max} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $min_max]]
}

proc total_negative_slack_ps {corner min_max} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $min_max]]
}

proc report_design {stage} {
  global build_dir
  set block [ord::get_db_block]
  set report_file $build_dir/reports/$stage.rpt

  set cells 0
  set flops 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [is_physical_only $master]} {
      continue
    }
    incr cells
    if {[$master isSequential] && ![string match ICG* $name]} {
      incr flops
    }
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set area [cell_area_um2]

  set summary [format "%-12s cells %6d  flops %5d  slvt %5.1f%%  area %8.1f um2" \
    $stage $cells $flops [expr {100.0 * $slvt / max($cells, 1)}] $area]
  if {$core_area > 0} {
    append summary [format "  util %5.1f%%" [expr {100.0 * ($area + $macro_area) / $core_area}]]
  }
  append summary [format "  setup ss %7.1f ps  tns %9.1f ps  hold ff %7.1f ps" \
    [worst_slack_ps ss max] [total_negative_slack_ps ss max] [worst_slack_ps ff min]]
  puts $summary

  set report [open $report_file w]
  puts $report $summary
  puts $report "\nWorst setup paths at ss: slack (ps), logic depth, start and end"
  puts $report [report_worst_paths ss 30]
  close $report
  report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 >> $report_file
  report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 >> $report_file
}

# One line a path: slack, logic depth, launching pin and endpoint
proc report_worst_paths {corner count} {
  set lines {}
  foreach path_end [find_timing_paths -path_delay max -scenes $corner \
                      -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set path [$path_end path]
    set start [[$path start_path] pin]
    set insts {}
    foreach pin [$path pins] {
      if {![$pin is_top_level_port] && [lsearch -exact $insts [$pin instance]] < 0} {
        lappend insts [$pin instance]
      }
      if {$pin eq $start} {
        break
      }
    }
    set depth [expr {[llength $insts] - ([$start is_top_level_port] ? 1 : 2)}]
    lappend lines [format "%8.1f %4d  %s -> %s" [sta::time_sta_ui [$path_end slack]] \
      [expr {max(0, $depth)}] [get_full_name $start] [get_full_name [$path_end pin]]]
  }
  return [join $lines \n]
}
