# Timing ECO round 1 at 136.5 MHz on the routed base

source eco/eco.tcl
freeze_clock_tree
set before [instance_snapshot]

# The base is repaired at 7.326 ns from the tree on, so it meets the ECO's clock already. The
# round keeps a setup margin of 0.05 ns and repairs hold.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.02
set changes [place_and_route_changes $before]
report_changes $changes
close_round
