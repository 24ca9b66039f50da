# ============================================================================
# skew_leaves.tcl  Leaf changes of the array's skew stage, decided by hand
# ============================================================================
# Read from the flat functional sessions' clock arrivals on the routed
# database of the ECO stage (5_3_eco), whose leaves at the ends of each sink
# group skew_plan.tcl lists. Each entry names a leaf buffer as the timer
# does. The figures with each entry are estimates from the extracted wires
# of that database; the skew stage's report and the flat sessions after it
# give the measured ones.
set skew_leaf_delays {}
# Pair 3's result bus credit, request and valid stage registers (13 pins
# behind clock_balance110764) are clocked first in the array, 21.2 ps ahead
# of their group's next leaf at SS, and pair 2's request and credit stages
# (9 pins behind clock_balance110173) next, 6.4 ps ahead of theirs: 700.5
# and 706.4 ps against the load bus stage registers' 801.5 ps, a spread of
# 101.1 ps at SS. A BUFx4 delay buffer ahead of the first leaf would take
# 10.1 ps at FF from a hold slack of 14.6 ps into its registers. A BUFx5 in
# place of each leaf's BUFx16f read +13.8 ps at SS and +5.7 ps at FF at
# their registers in OpenROAD sessions of one corner each, with the
# extracted wires and 5% derates; the moves below are those without the
# derates, later (TT between the two).
set skew_leaf_masters {
  clock_balance110764 {BUFx5_ASAP7_75t_L {ss 13.1 tt 9.0 ff 5.4}}
  clock_balance110173 {BUFx5_ASAP7_75t_L {ss 13.1 tt 9.0 ff 5.4}}
}
set skew_leaf_lifts {}
