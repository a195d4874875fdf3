# Scan shift mode of passband_emulator

set shift_period 40.0
# Crossings and asynchronous inputs keep the bound of the functional grade: 7.3 ns at 136.5 MHz,
# unless a grade's own SDC sets it first.
if {![info exists crossing_bound]} {
  set crossing_bound 7.3
}

# Clocks
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name hclk -period $shift_period [get_ports hclk]
if {[info exists clock_tree_built] && $clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift holds test_mode high, which bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Shift holds scan_en high, which selects the scan data and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Port electrical environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]
set hclk_reference [at_mean_arrival hclk]
set half [expr {0.50 * $shift_period}]

# Converter interface, timed from the clock pin as in function: the same converter front end
# sits on the other side of these pins in every mode.
set converter_inputs [get_ports {cv_drive_valid cv_drive_index[*] cv_drive_iq[*]}]
set converter_outputs [get_ports {cv_out_valid cv_out_index[*] cv_out_iq[*]}]
set_input_delay -clock clk_core -max $half $converter_inputs
set_input_delay -clock clk_core -min 0.0 $converter_inputs
set_output_delay -clock clk_core -max $half $converter_outputs
set_output_delay -clock clk_core -min 0.0 $converter_outputs

# AHB-Lite
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$hclk_reference -max $half $ahb_inputs
set_input_delay {*}$hclk_reference -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_reference -max $half $ahb_outputs
set_output_delay {*}$hclk_reference -min 0.0 $ahb_outputs

# Scan chains, each against its own clock, the last one on hclk
set last_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_test_inputs {test_mode scan_en}
set core_test_outputs {}
for {set chain 0} {$chain < $last_chain} {incr chain} {
  lappend core_test_inputs "scan_in\[$chain\]"
  lappend core_test_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_reference -max $half [get_ports $core_test_inputs]
set_input_delay {*}$core_reference -min 0.0 [get_ports $core_test_inputs]
set_output_delay {*}$core_reference -max $half [get_ports $core_test_outputs]
set_output_delay {*}$core_reference -min 0.0 [get_ports $core_test_outputs]
set_input_delay {*}$hclk_reference -max $half [get_ports "scan_in\[$last_chain\]"]
set_input_delay {*}$hclk_reference -min 0.0 [get_ports "scan_in\[$last_chain\]"]
set_output_delay {*}$hclk_reference -max $half [get_ports "scan_out\[$last_chain\]"]
set_output_delay {*}$hclk_reference -min 0.0 [get_ports "scan_out\[$last_chain\]"]

# Asynchronous inputs
# Both are launched from clk_core at time 0 only so that their first stages count as
# constrained. The bounds below replace the cycle check.
set_input_delay 0.0 -clock clk_core [get_ports {rst_core_n line_sync}]
# rst_core_n reaches the flops directly while test_mode bypasses the synchronizers, so its
# delay is bounded to one core period of the functional grade (crossing_bound).
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_core_n]
# Hold is meaningless on an asynchronous reset input.
set_false_path -hold -from [get_ports rst_core_n]
# line_sync is an asynchronous pulse taken through a sync_cell.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports line_sync]
# Hold is meaningless into the first synchronizer stage.
set_false_path -hold -from [get_ports line_sync]

# Clock-domain crossings
# Chains never mix clocks, and the functional crossings keep the bound they have in function.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
# The same bound from hclk into the core.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
# The two shift clocks come from separate tester channels, so hold between them has no fixed edge.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
# As above, from hclk into the core.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
