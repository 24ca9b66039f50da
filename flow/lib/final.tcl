# ============================================================================
# final.tcl  Fill, final database, GDS and extracted timing
# ============================================================================

source flow/lib/common.tcl
source flow/lib/closure.tcl

# The level's last routed stage: the ECO stage's, or at the array the skew
# stage's after it (Makefile, FINAL_FROM).
load_clocked_design [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "5_3_eco"}]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers of each flavour close every row. Decaps are left out
# because their metal can break spacing to wires already routed.
set fill_cells {}
foreach flavour $vt_flavours {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
check_placement -verbose

# ----------------------------------------------------------------------------
# Database and views
# ----------------------------------------------------------------------------
save_design 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The platform's KLayout technology carries its layer map. Its LEF list is
# replaced by this level's views, with whole paths, because relative ones
# count from the DEF's folder and a miss only warns and drops the vias.
# Cells stay instances of the kit's layouts. The SRAM has no layout and is
# left an empty cell, which the merge is told to allow.
set technology_file $build_dir/6_final.lyt
set template [open $platform_dir/KLayout/asap7.lyt]
set technology [read $template]
close $template
set lef_entries {}
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  append lef_entries "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology
set output [open $technology_file w]
puts -nonewline $output $technology
close $output

set gds_files {}
foreach flavour $vt_flavours {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
if {[info exists macro_gds]} {
  set gds_files [concat $gds_files $macro_gds]
}
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$design_name -rd in_def=$build_dir/6_final.def \
  -rd in_files=[join $gds_files] -rd seal_file= -rd layer_map= \
  -rd tech_file=$technology_file -rd out_file=$build_dir/6_final.gds \
  -r $flow_home/util/def2stream.py >& $build_dir/logs/6_final_gds.log
utl::info FLW 80 "streamed $build_dir/6_final.gds"

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
extract_corners 6_final
report_design 6_final
report_clock_tree 6_final
report_routing 6_final - -
report_elapsed 6_final
