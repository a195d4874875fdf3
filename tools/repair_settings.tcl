# Repair settings of the router's own, stored in the design at each stage. Setup repair gives the
# slack beyond its target back for area, and prices 1% of period at 0.6% of area instead of 1.2%.
set_opt_config -spend_slack 1
set_opt_config -area_per_period 0.6
