# ============================================================================
# handoff_sdc.tcl  One mode's constraints, resolved on the final database
# ============================================================================

source flow/lib/common.tcl

# The mode's SDC counts port budgets from the clock arrival at the
# registers, so it is read on the routed design with its parasitics and
# written back with every reference resolved.
set mode     $::env(HANDOFF_MODE)
set out_file $::env(HANDOFF_SDC)
read_libraries [list ss]
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/${design_name}_$mode.sdc
read_spef $build_dir/6_final.spef
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out_file
utl::info FLW 90 "wrote $out_file"
