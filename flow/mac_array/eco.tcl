# ============================================================================
# eco.tcl  Array settings of the ECO stage (flow/lib/eco.tcl)
# ============================================================================
# The ECO times the extracted wires, which sign-off's parasitics matched on
# run A14 (setup -22.3 ps at SS, hold -10.3 ps at FF and one slew pin, the
# same in both), so its slew repair keeps a small margin. With the placement
# stages' 25% it read 79 nets as slew misses where sign-off saw one, and
# among the 118 buffers that it put on them a BUFx2 on the register reset's
# way into the divider took that path from -17.6 to -44.0 ps. Hold is judged
# at SS as well, where sign-off read A14's worst hold (-12.8 ps). Later
# rounds repair what the one before left, on its own extracted wires.
set eco_slew_margin_pct  5
set eco_hold_margin_ps   5
set eco_hold_corners     {ss ff}
set eco_rounds           4

# A register that misses setup while its clock runs more than this ahead of
# the mean of the array's register clock pins gets a later clock: the
# scheduler's best_load registers behind their pair's gate clone, 38.6 ps
# ahead of the mean (760 against 798.5 ps, late-derated at SS) after A15's
# first round, while the parser registers that launch into them were
# clocked at 817 ps.
set eco_early_clock_ps   30

# Changed nets keep an estimate of their wires (flow/lib/eco.tcl), which
# still reads shorter than the routed wire, so the repair keeps a larger
# setup margin than the tile's.
set eco_estimate_changed_nets 1
set eco_setup_margin_ps  20

# An incremental route that has not converged in 24 passes did not later:
# A15's first round stood at 89 violations from the 5th pass to the 64th.
# The whole design is then routed again from the global routes.
set eco_route_end_iter   24
set eco_full_reroute     1

# New and changed cells keep a free site on either side while they are
# legalized (flow/lib/eco.tcl, A15's first round).
set eco_pad_sites        1

# The port budgets' reference pin is chosen over the extracted wires
# (flow/lib/eco.tcl).
set eco_port_reference_extracted 1

# A route that stops on pins without access (DRT-1231) runs again in a new
# session of the same round (flow/lib/eco_route.tcl, A23's first round).
set eco_access_new_session 1

# In the shift mode the stream and scan inputs' budgets count from the mean
# clock arrival of every register on scan_clk, where the functional mode
# that the flow times counts from that of every register on clk. On A23's
# ECO database the flat sessions at FF read the same 84 paths from these
# ports 10.0 ps worse in the shift mode (s_axis_tdata[167] into its beat
# register -7.7 ps, against +2.3 ps), so the hold repair gives their
# captures 10 ps more than sign-off's 8 ps of hold uncertainty.
set eco_port_hold_ports          {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready scan_in*}
set eco_port_hold_extra_ps       10
set eco_port_hold_uncertainty_ps 18
# The result bus captures keep the flow constraints' own hold uncertainty.
set eco_port_hold_skip           {u_result_bus.*}
