# Tree builder options of the router beyond OpenROAD's. It spends skew on timing unless it is
# bounded, and builds the clock latencies set on pins as skew.
lappend tree_options -max_skew $tree_skew_limit -latency_as_skew
