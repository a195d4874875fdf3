source flow/settings.tcl
source flow/load.tcl
read_db $out/route.odb
set free_scan_enable 1
set clock_tree_built 1
read_sdc $::env(SDC)
set lef_cut_resistance 1
source flow/rc.tcl
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}
source flow/parasitics.tcl

# Timing closure on the routed design with the parasitics that the sign-off reads at each corner.
# The router's own repair extracts once for both corners, which leaves about 0.1 ns of the slow
# corner's wire delay unseen on the longest paths. Each round repairs setup, then hold, places the
# new cells among the fill and routes the changed nets again.
file mkdir $out/closure
for {set round 1} {$round <= $closure_rounds} {incr round} {
  corner_parasitics $out/closure/round$round
  puts "closure: round $round starts at setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
  remove_fillers
  global_route -start_incremental
  read_sdc $eco_sdc
  if {$round == 1} {
    repair_timing -recover_power 100 -setup_margin $closure_recover_margin
  }
  repair_timing -setup -setup_margin $closure_setup_margin
  unset -nocomplain core_period
  read_sdc $::env(SDC)
  repair_timing -hold -hold_margin $closure_hold_margin
  detailed_placement
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $out/closure/round${round}_drc.rpt -verbose 1
}
corner_parasitics $out/closure/closed
puts "closure: ends at setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
check_placement -verbose
check_antennas
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

write_db $out/closure.odb
write_def $out/closure.def
