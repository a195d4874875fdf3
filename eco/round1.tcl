# Timing ECO round 1 at 136.5 MHz on the routed base

source eco/eco.tcl
freeze_clock_tree
set before [instance_snapshot]

# The base is repaired at 7.326 ns from the tree on, so it meets the ECO's clock already. Its
# closest ends at the slow corner are the converter inputs, 0.07 to 0.12 ns from the pin to the
# port register through the delay cells that the fast corner's hold needs, so sizing gains
# nothing there: with a margin of 0.15 ns the repair upsized five of those cells and lost
# 4 ps. The engines' pair sums follow at 0.19 ns and the converter outputs at 0.24 ns. The
# round keeps a setup margin of 0.05 ns and repairs hold.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.02
set changes [place_and_route_changes $before]
report_changes $changes
close_round
