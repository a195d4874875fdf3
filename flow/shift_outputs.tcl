# Scan shift times every output from the core clock's mean arrival, and the converter output
# registers run about 0.43 ns ahead of it. Their outputs then change 0.1 ns before that edge, so
# hold repair is given the shift mode's requirement beside the function mode's.
set shift_outputs [get_ports {cv_out_valid cv_out_index[*] cv_out_iq[*]}]
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 -add_delay $shift_outputs
