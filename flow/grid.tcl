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

# Rails, Metal5 over the rows, TopMetal1 stripes as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
# Each Metal5 stripe lies on a rail of its own net, VDD on odd rows and VSS five rows up, so
# that no stripe blocks the via stacks from the rails of the other net to TopMetal1.
set row_height 3.78
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
  -offset [expr {$row_height - $metal5_width / 2}] -spacing [expr {5 * $row_height - $metal5_width}] -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset [expr {$top_pitch / 4}] -spacing [expr {$top_pitch / 2 - $top_width}] -extend_to_boundary
# A rail and the Metal5 stripe above it are joined by a short via stack. An array over the whole
# overlap put a wall on Metal2 to Metal4 every 18.9 um, which no vertical route could cross.
add_pdn_connect -grid core -layers {Metal1 Metal5} -max_columns 2
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Denser Metal5 across the SRAM supply pins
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
