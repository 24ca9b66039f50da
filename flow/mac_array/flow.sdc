# ============================================================================
# flow.sdc  Array flow constraints over the functional mode
# ============================================================================

source constraints/mac_array_func.sdc

# ----------------------------------------------------------------------------
# Endpoints the flow's check counts as unconstrained
# ----------------------------------------------------------------------------
# The timer's endpoint check counts neither a register input bounded only by
# set_max_delay nor an output that carries a forwarded clock. The resets get
# a zero input delay on clk, so that their synchronizers' first stages see a
# clocked arrival. Their paths stay bounded by the set_max_delay above and
# cut for hold, so nothing is timed differently.
set_input_delay 0 -clock clk [get_ports {rst_n reg_rst_n}]

# clk_reg_out carries the register clock, and no data path ends there. The
# bound only marks the port as constrained for that check.
set_max_delay 1000 -to [get_ports clk_reg_out]

# ----------------------------------------------------------------------------
# Hold in the register domain
# ----------------------------------------------------------------------------
# The flow loads both corners in one session, where the register clock's
# latency up to its source is the slow corner's at the fast one too. That
# put 300 to 670 ps of false hold on every path into the register domain,
# from the core registers and from the AXI4-Lite inputs alike. Hold on
# these paths is cut here and repaired after the tree in sessions that load
# one corner each, as sign-off times them (flow/lib/hold_corner.tcl), which
# set corner_hold_repair.
if {![info exists ::corner_hold_repair]} {
  set_false_path -hold -to [get_clocks clk_reg]
  set_false_path -hold -from [get_clocks clk_reg]
}

# ----------------------------------------------------------------------------
# Hold into the result bus
# ----------------------------------------------------------------------------
# Tile results reach the result bus stage registers over short wires beside
# their pair. From global route to the routed database their hold fell by
# 22 ps at ff in run A9 (-2.0 to -24.1 ps), so the flow repairs these
# captures with 25 ps more hold uncertainty than the 8 ps that sign-off
# applies.
set_clock_uncertainty -hold 33 [get_pins u_result_bus.gen_pair*/CLK]
