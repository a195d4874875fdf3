source flow/settings.tcl
source flow/load.tcl
read_db $out/global.odb
set free_scan_enable 1
read_sdc $::env(SDC)
source flow/rc.tcl
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}

# The legalizer reads a density limit as a hard blockage and would empty the channels, so the
# limits over the channels end with global placement.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

detailed_placement
optimize_mirroring

# Setup repair on the legal placement, then legal again
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -path_group clk_core -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $out/detail.odb
write_def $out/detail.def
