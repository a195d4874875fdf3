source flow/settings.tcl
source flow/load.tcl
read_db $out/detail.odb
set free_scan_enable 1
read_sdc $::env(SDC)
source flow/rc.tcl
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}

# Registers at the converter ports
set converter_inputs [get_ports {cv_drive_valid cv_drive_index[*] cv_drive_iq[*]}]
set converter_outputs [get_ports {cv_out_valid cv_out_index[*] cv_out_iq[*]}]
set port_cells [get_cells -of_objects [get_fanout -from $converter_inputs -endpoints_only -flat]]
set port_cells [concat $port_cells [get_cells -of_objects [get_fanin -to $converter_outputs -startpoints_only -flat]]]
set port_clock_pins [get_pins -of_objects $port_cells -filter "name == CLK"]
puts "tree: [llength $port_clock_pins] converter port registers"

# The converter budget is spent from the clock pin, so the port registers run ahead of the
# others. The SRAMs run ahead of their capture registers too, which the read path gains and the
# 0.85 to 0.97 ns of hold on their inputs needs. The tree builds these latencies as skew.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK || name == B_CLK"]

# Tree
set tree_options [list -sink_clustering_size $tree_cluster_size -apply_ndr none]
if {[info exists ::env(TREE_HOOK)]} {
  source $::env(TREE_HOOK)
}
if {[info exists macro_lead_target]} {
  source flow/tree_targets.tcl
} else {
  set_clock_latency [expr {-$port_register_lead}] $port_clock_pins
  set_clock_latency [expr {-$sram_clock_lead}] $sram_clock_pins
  clock_tree_synthesis {*}$tree_options
  unset_clock_latency [concat $port_clock_pins $sram_clock_pins]
}
write_db $out/tree.odb

# scan_en, a buffer tree like any other net of high fanout
estimate_parasitics -placement
repair_design
detailed_placement

# Port budgets now count from the tree's mean arrival.
set clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_skew
report_wns
report_worst_slack -min

# Setup at the ECO's clock, then hold, wider at the SRAM inputs
read_sdc $eco_sdc
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
unset -nocomplain core_period
read_sdc $::env(SDC)
set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_margin - $hold_margin}] $sram_clock_pins
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -min
report_clock_skew
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -path_group clk_core -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
source flow/tree_report.tcl

write_db $out/cts.odb
write_def $out/cts.def
