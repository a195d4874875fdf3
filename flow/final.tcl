source flow/settings.tcl
source flow/load.tcl
read_db $out/closure.odb
set clock_tree_built 1
read_sdc $::env(SDC)
set lef_cut_resistance 1
source flow/rc.tcl

# Views for sign-off, written before extraction drops the router's patches
file mkdir $out/final
write_db $out/final/$design.odb
write_def $out/final/$design.def
write_verilog $out/final/$design.v
write_sdc $out/final/$design.sdc

# Timing on extracted wires, which the timer sees only once read back from SPEF
source flow/parasitics.tcl
corner_parasitics $out/final/$design
report_design_area
report_tns
report_wns
report_worst_slack -min
report_clock_skew
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -path_group clk_core -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
