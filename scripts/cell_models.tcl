# ============================================================================
# cell_models.tcl  Behavioural cell models from the kit's Liberty
# ============================================================================

yosys -import

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
source flow/lib/kit.tcl

# The kit's Verilog models cover one threshold flavour only, so the models
# are built from the Liberty functions of the flavours in use. Clock gates
# have no function there and come from the testbench models.
foreach file [kit_liberty tt] {
  read_liberty -ignore_miss_func $file
}
write_verilog -noattr $::env(CELL_MODELS)
