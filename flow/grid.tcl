source flow/settings.tcl
source flow/load.tcl
read_db $out/floorplan.odb

# Supply nets, SRAM array supply on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, and TopMetal1 stripes as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset [expr {$top_pitch / 4}] -spacing [expr {$top_pitch / 2 - $top_width}] -extend_to_boundary
# Every rail is joined to each TopMetal1 stripe of its net by a via stack, so no rail carries
# current further than half the stripe pitch. Metal5 stripes over the rows had to be
# joined to the rails below them by one via array along the whole overlap: unbounded it put a wall
# on Metal2 to Metal4 every 18.9 um, which no vertical route could cross, and bounded to two
# columns it fed a rail of 1 mm at one point, where the sign-off read 2.99% of static drop.
# Each stack is two cuts wide: at the stripe's full width its pads on Metal2 to Metal5 left the
# router a few of the vertical tracks under every stripe, in every row. Two cuts a level carry a
# rail's share of current for half a stripe pitch with a drop far below a millivolt.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_stack_cuts

# Metal5 stripes across the SRAM supply pins, joined to TopMetal1
define_pdn_grid -name sram -macro -cells $macro_masters -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -pitch $macro_metal5_pitch -offset [expr {$macro_metal5_pitch / 4}] -spacing [expr {$macro_metal5_pitch / 2 - $metal5_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $out/grid.odb
write_def $out/grid.def
