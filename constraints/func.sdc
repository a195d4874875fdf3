# Functional mode of passband_emulator

if {![info exists core_period]} {
  set core_period 7.692
}
set ahb_period 20.0
# Crossings and asynchronous inputs are bounded by one core period of the fastest grade that the
# layout serves: 7.3 ns at 136.5 MHz, unless a grade's own SDC sets it first.
if {![info exists crossing_bound]} {
  set crossing_bound 7.3
}
# The setup margin is 3% of 7.692 ns, also when the ECO shortens the period, unless a grade's own
# SDC sets it first.
if {![info exists core_setup_uncertainty]} {
  set core_setup_uncertainty 0.231
}

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name hclk -period $ahb_period [get_ports hclk]
if {[info exists clock_tree_built] && $clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set hold_uncertainty 0.05
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Function holds test_mode low, which keeps the reset synchronizers in the reset path.
set_case_analysis 0 [get_ports test_mode]
# Function holds scan_en low. The layout flow sets free_scan_enable so that placement and
# hold repair also see the shift paths through the scan data pins.
if {![info exists free_scan_enable] || !$free_scan_enable} {
  set_case_analysis 0 [get_ports scan_en]
}

# Port electrical environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Converter interface, timed from the clock pin
set converter_inputs [get_ports {cv_drive_valid cv_drive_index[*] cv_drive_iq[*]}]
set converter_outputs [get_ports {cv_out_valid cv_out_index[*] cv_out_iq[*]}]
set_input_delay -clock clk_core -max [expr {0.65 * $core_period}] $converter_inputs
set_input_delay -clock clk_core -min 0.0 $converter_inputs
set_output_delay -clock clk_core -max [expr {0.65 * $core_period}] $converter_outputs
set_output_delay -clock clk_core -min 0.0 $converter_outputs

# AHB-Lite, hresetn included as a synchronous input
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set hclk_reference [at_mean_arrival hclk]
set_input_delay {*}$hclk_reference -max [expr {0.40 * $ahb_period}] $ahb_inputs
set_input_delay {*}$hclk_reference -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_reference -max [expr {0.40 * $ahb_period}] $ahb_outputs
set_output_delay {*}$hclk_reference -min 0.0 $ahb_outputs

# Test ports, each chain against its own clock, the last one on hclk
set last_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_test_inputs {test_mode scan_en}
set core_test_outputs {}
for {set chain 0} {$chain < $last_chain} {incr chain} {
  lappend core_test_inputs "scan_in\[$chain\]"
  lappend core_test_outputs "scan_out\[$chain\]"
}
set core_reference [at_mean_arrival clk_core]
set_input_delay {*}$core_reference -max [expr {0.40 * $core_period}] [get_ports $core_test_inputs]
set_input_delay {*}$core_reference -min 0.0 [get_ports $core_test_inputs]
set_output_delay {*}$core_reference -max [expr {0.40 * $core_period}] [get_ports $core_test_outputs]
set_output_delay {*}$core_reference -min 0.0 [get_ports $core_test_outputs]
set_input_delay {*}$hclk_reference -max [expr {0.40 * $ahb_period}] [get_ports "scan_in\[$last_chain\]"]
set_input_delay {*}$hclk_reference -min 0.0 [get_ports "scan_in\[$last_chain\]"]
set_output_delay {*}$hclk_reference -max [expr {0.40 * $ahb_period}] [get_ports "scan_out\[$last_chain\]"]
set_output_delay {*}$hclk_reference -min 0.0 [get_ports "scan_out\[$last_chain\]"]

# Asynchronous inputs
# Both are launched from clk_core at time 0 only so that their first stages count as
# constrained. The bounds below replace the cycle check.
set_input_delay 0.0 -clock clk_core [get_ports {rst_core_n line_sync}]
# rst_core_n asserts asynchronously and is released through reset synchronizers in both domains,
# so only its delay into the first stages is bounded, to one core period (crossing_bound).
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_core_n]
# Hold is meaningless on an asynchronous reset input, which the synchronizers retime.
set_false_path -hold -from [get_ports rst_core_n]
# line_sync is an asynchronous pulse of two core cycles or more, taken through a sync_cell.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports line_sync]
# Hold is meaningless into the first synchronizer stage.
set_false_path -hold -from [get_ports line_sync]

# Clock-domain crossings
# The AHB handshake crosses on two-flop synchronizers, and its held address and data are stable
# from request to acknowledge, so each crossing only needs a bounded wire delay.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
# The same handshake in the other direction.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
# The clocks are asynchronous, so hold between them has no fixed edge to check against.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
# As above, from hclk into the core.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
