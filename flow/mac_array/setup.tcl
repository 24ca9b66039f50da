# ============================================================================
# setup.tcl  Settings of the MAC array top by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set design_name          mac_array
set synchronizer_modules {reset_sync bit_sync}
set clock_period_ps      1000

# The tile is hardened first and enters the top as a block with its views.
set tile_master          mac_tile
set blackbox_modules     [list $tile_master]
set tile_dir             [file join [file dirname $build_dir] $tile_master]
set tile_view_dir        [file join $tile_dir final]
if {[info exists ::env(TILE_VIEW_DIR)]} {
  set tile_view_dir      $::env(TILE_VIEW_DIR)
}
set macro_lefs           [list $tile_view_dir/$tile_master.lef]
set macro_liberty(ss)    [list $tile_view_dir/${tile_master}_ss.lib]
set macro_liberty(ff)    [list $tile_view_dir/${tile_master}_ff.lib]
set macro_gds            [list $tile_dir/6_final.gds]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Four tiles on each side of the spine. Plain channels separate the tiles
# of a row and close both ends of the rows, and a narrower one lies between
# each row and the north or south edge, which carries no pins. Channels are
# at most 12 um wide.
set tiles_per_row        4
set spine_height         40.0
set tile_channel         8.0
set edge_channel         4.0
set max_channel          12.0
set min_routing_layer    M2
set max_routing_layer    M7
set min_clock_layer      M4
set pin_layer            M5
set macro_halo           2.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Bumps are modelled on a 50 um array over the whole die, VDD and VSS
# alternating, as square pads on M9.
set bump_pitch           50.0
set pad_size             20.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_enable_port     scan_en
set scan_in_ports        {}
set scan_out_ports       {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_in_ports  "scan_in\[$chain\]"
  lappend scan_out_ports "scan_out\[$chain\]"
}
set scan_column_width    5.0

# In shift mode the register domain's tree runs ahead of the core registers,
# so the flops clocked behind clk_reg_out's source end their chains.
set scan_tail_port       clk_reg_out

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
set place_density        0.50

# Global placement starts from the registers seeded in the spine by the
# floorplan, so initial placement, which would gather them first, is
# skipped. The timing-driven repairs are kept virtual: the first one sees
# the unseeded logic still piled at the core centre and would keep about
# 55,000 buffers. Routability-driven placement is left out, because its
# congestion estimate counts the tiles, which leave only M7 to the top, and
# it spent most of a 14 minute run there for a spine at 15% of its area.
set place_flags          {-timing_driven -skip_initial_place -keep_resize_below_overflow 0}
set setup_margin_ps      0
set hold_margin_ps       0

# Run A9 ended with 28 pins up to 70 ps over the 320 ps slew limit at SS,
# where the repairs had kept a 10% margin.
set slew_margin_pct      25

# Hold repair may use the kit's delay cells, which the platform bars with
# every fractional drive. With buffers alone, each stream input bit took
# four to five BUFx2 at the west pins, and they crowded the routing there.
# The two larger ones overshoot: in a trial of the clock distribution one
# HB4xp67 on the m_axis_tready net, ahead of both the short hold paths and
# the long setup paths of the skid buffer, added 141.6 ps at SS for a hold
# need of about 30 ps at FF, and the ready input missed setup by 134 ps.
set hold_delay_cells     {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}

# Hold into and out of the register domain is cut in the flow constraints
# and repaired after the tree with one corner loaded a session, slow corner
# first (TOP_HOLD_CORNERS in the Makefile). Run A7's sign-off read up to
# -281.5 ps there at ss. The margin is the top's hold margin: a trial on
# the placed tile's views with 20 ps inserted 1,009 buffers at ss and 4,467
# at ff, where the worst hold before it was -2.6 ps: the margin pulled in
# thousands of paths that the earlier repair had left at 0 to 20 ps.
set corner_hold_margin_ps $hold_margin_ps

# Every hold miss of run A12's sign-off, up to 13.6 ps at FF on 306
# endpoints, was into a scan input of the top's registers from its chain
# neighbour: hold was repaired to 0 ps at the tree, and the routed wires
# took the rest, while every functional path kept its repair. The scan
# links alone get a margin for routing, in a pass where every other
# endpoint is cut (flow/lib/hold_corner.tcl).
set corner_scan_hold_margin_ps 20

# Hold into and out of the register domain gets a margin of its own for
# routing, since only these sessions time it: run A15's sign-off read
# -2.0 ps at FF on 7 AXI4-Lite inputs into the register block, repaired to
# 0 ps here. The domain holds a few hundred registers, so the margin pulls
# in few paths (flow/lib/hold_corner.tcl).
set corner_domain_clocks  {clk_reg}
set corner_domain_hold_margin_ps 10

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tile's clock insertion comes from its routed timing view. One BUFx4
# delay buffer on the spine adds about delay_step_ps.
set delay_step_ps        25
