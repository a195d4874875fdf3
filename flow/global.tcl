source flow/settings.tcl
source flow/load.tcl
read_db $out/grid.odb
set free_scan_enable 1
read_sdc $::env(SDC)
source $platform/setRC.tcl

# Timing-driven placement weights the nets of late paths and spreads registers along long late
# ways, which keeps the SRAM capture registers at the channel pins. The field is under 40% full,
# and a target density of 0.55 keeps each unit's logic close rather than spread over all of it.
global_placement -timing_driven -density $place_density

# Chains follow the first placement, then the placement settles around them.
source flow/scan_stitch.tcl
repair_design
global_placement -incremental -density $place_density

# Reports
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -path_group clk_core -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3

source flow/checks.tcl

write_db $out/global.odb
write_def $out/global.def
write_verilog $out/global.v

# Copy for the equivalence check in function, without the scan outputs
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $out/global_functional.v
