name,figure,value
passband_emulator,bench_frame_cycles,16
passband_emulator,bench_latency_cycles,17
passband_emulator,cell_area_um2,1.51146e+06
passband_emulator,core_area_um2,4.6084e+06
passband_emulator,die_area_um2,4.70123e+06
passband_emulator,die_aspect,1.40124
passband_emulator,energy_per_cycle_pj,661.827
passband_emulator,excepted_endpoints,6078
passband_emulator,exceptions,20
passband_emulator,hold_slack_ns,0.072474
passband_emulator,max_delays_ns,7.3
passband_emulator,period_ns,7.692
passband_emulator,power_mw,86.041
passband_emulator,setup_slack_ns,0.219198
passband_emulator,synth_cells,90853
passband_emulator,timed_endpoints,44686
passband_emulator,wire_length_um,5.63999e+06
passband_emulator_eco,bench_frame_cycles,16
passband_emulator_eco,bench_latency_cycles,17
passband_emulator_eco,cell_area_um2,1.51148e+06
passband_emulator_eco,core_area_um2,4.6084e+06
passband_emulator_eco,die_area_um2,4.70123e+06
passband_emulator_eco,die_aspect,1.40124
passband_emulator_eco,eco_touched_pct,0.00282941
passband_emulator_eco,energy_per_cycle_pj,660.334
passband_emulator_eco,excepted_endpoints,6078
passband_emulator_eco,exceptions,20
passband_emulator_eco,hold_slack_ns,0.072474
passband_emulator_eco,max_delays_ns,7.3
passband_emulator_eco,period_ns,7.326
passband_emulator_eco,power_mw,90.1357
passband_emulator_eco,setup_slack_ns,0.091097
passband_emulator_eco,synth_cells,90853
passband_emulator_eco,timed_endpoints,44686
passband_emulator_eco,wire_length_um,5.64e+06
