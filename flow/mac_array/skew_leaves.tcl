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
set skew_leaf_masters {}
set skew_leaf_lifts {}
