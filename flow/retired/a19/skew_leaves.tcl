# ============================================================================
# skew_leaves.tcl  Leaf changes of the array's skew stage, decided by hand
# ============================================================================
# Read from the flat functional sessions' clock arrivals on the routed
# database of the release run of 6b9d15d (ECO stage, 5_3_eco), whose leaves
# at the ends of each sink group skew_plan.tcl lists. Each entry names a
# leaf buffer as the timer does. The figures with each entry are estimates
# from the extracted wires of that database; the skew stage's report and
# the flat sessions after it give the measured ones.

# Pair 1's stream enable registers, three of them, stand 8.4 ps ahead of
# the group's next leaf at SS. Their leaf also feeds five far registers
# whose hold at FF is 12 to 16 ps, so one delay buffer goes ahead of the
# three registers alone.
set skew_leaf_delays {clock_balance107736 1}

# The next earliest leaf of pair 1 (stream enable beat, activation credit,
# credit and request stages) is 8.7 ps ahead of the rest at SS. A BUFx4
# ahead of it would take 14 ps at FF from a scan-input hold slack of
# 13.9 ps; a BUFx8 in place of its BUFx4 reads +8.6 ps at SS and +3.8 ps at
# FF, with a slew of 50.5 ps. Moves in ps at each corner, later.
set skew_leaf_masters {clock_balance107738 {BUFx8_ASAP7_75t_L {ss 8.6 tt 6.0 ff 3.8}}}

# u_load_bus.stage_data[975] is clocked 18 ps after every other register
# at SS, behind its own BUFx4 50 um from leaf 7 of pair 3's load bus stage
# tree. Fed from the net ahead of that leaf, it skips the leaf's stage
# (33.6 ps at SS, 18.1 ps at FF) less a longer branch. Moves in ps at each
# corner, earlier.
set skew_leaf_lifts {clock_reach120010 {ss 25 tt 19 ff 14}}
