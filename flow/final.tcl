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

# The reports read the standard cells as the sign-off does, from the platform's copies. The kit's
# views give every input pin a capacitance range, whose top the timer takes on late paths and whose
# bottom it takes on early ones, so routed setup read 0.04 to 0.2 ns below the sign-off's. The
# copies read last give the delays and pin loads (STA-9719). The views and SPEF above were written
# on the kit's views, as for the released layouts.
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
report_design_area
report_tns
report_wns
report_worst_slack -min
report_clock_skew
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -path_group clk_core -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
