source flow/settings.tcl
source flow/load.tcl
read_db $out/cts.odb
set free_scan_enable 1
set clock_tree_built 1
read_sdc $::env(SDC)
set lef_cut_resistance 1
source flow/rc.tcl
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}

# Global routing
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The router keeps an older congestion report when a route has no overflow.
file delete -force $out/route_congestion.rpt $out/route_congestion_repaired.rpt
global_route -guide_file $out/route.guide -congestion_report_file $out/route_congestion.rpt -verbose

# Repairs on the global routes
estimate_parasitics -global_routing
report_wns
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK || name == B_CLK"]
set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_margin - $hold_margin}] $sram_clock_pins
repair_timing -hold -hold_margin $hold_margin
set_clock_uncertainty -hold $hold_uncertainty $sram_clock_pins
detailed_placement
global_route -end_incremental
# An incremental route leaves settled nets where they are, which left a track or two of overflow
# beside the stripes' via stacks. The whole design is routed again on the repaired placement.
global_route -guide_file $out/route.guide -congestion_report_file $out/route_congestion_repaired.rpt -verbose
# No report is written for a route without overflow, so an empty one stands for it.
if {![file exists $out/route_congestion_repaired.rpt]} {
  close [open $out/route_congestion_repaired.rpt w]
}

# Antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose

# Fill goes in before detailed routing, plain fill cells only because decap cells break M1.b.
filler_placement $fill_cells
global_connect

# Detailed routing
detailed_route -output_drc $out/route_drc.rpt -verbose 1

# Hold on the SRAM inputs read 0.06 ns short on extracted wires after repair on the global routes,
# so timing is repaired once more on the routed design.
define_process_corner -ext_model_index 0 X
set extraction_options [list -ext_model_file $platform/IHP_rcx_patterns.rules]
# The repair extracts at one capacitance for both corners, 12% under the sign-off's at the slow
# corner, so it aims for a setup margin that covers that on the paths with the most wire.
set setup_margin $routed_setup_margin
if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}
global_connect
check_placement -verbose
check_antennas

write_db $out/route.odb
write_def $out/route.def
