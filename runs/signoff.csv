name,figure,value
passband_emulator,bench_frame_cycles,16
passband_emulator,bench_latency_cycles,17
passband_emulator,cell_area_um2,1.5088e+06
passband_emulator,core_area_um2,4.6084e+06
passband_emulator,die_area_um2,4.70123e+06
passband_emulator,die_aspect,1.40124
passband_emulator,energy_per_cycle_pj,680.126
passband_emulator,excepted_endpoints,6518
passband_emulator,exceptions,20
passband_emulator,hold_slack_ns,0.096761
passband_emulator,max_delays_ns,7.3
passband_emulator,period_ns,7.692
passband_emulator,power_mw,88.4199
passband_emulator,setup_slack_ns,0.19423
passband_emulator,synth_cells,90905
passband_emulator,timed_endpoints,45658
passband_emulator,wire_length_um,5.66184e+06
passband_emulator_b,bench_frame_cycles,16
passband_emulator_b,bench_latency_cycles,17
passband_emulator_b,cell_area_um2,1.55858e+06
passband_emulator_b,core_area_um2,4.74379e+06
passband_emulator_b,die_area_um2,4.83797e+06
passband_emulator_b,die_aspect,1.40203
passband_emulator_b,energy_per_cycle_pj,657.936
passband_emulator_b,excepted_endpoints,6574
passband_emulator_b,exceptions,20
passband_emulator_b,hold_slack_ns,0.094785
passband_emulator_b,max_delays_ns,6.1
passband_emulator_b,period_ns,6.1538
passband_emulator_b,power_mw,106.915
passband_emulator_b,setup_slack_ns,0.082868
passband_emulator_b,synth_cells,94773
passband_emulator_b,timed_endpoints,45782
passband_emulator_b,wire_length_um,6.02251e+06
passband_emulator_eco,bench_frame_cycles,16
passband_emulator_eco,bench_latency_cycles,17
passband_emulator_eco,cell_area_um2,1.50886e+06
passband_emulator_eco,core_area_um2,4.6084e+06
passband_emulator_eco,die_area_um2,4.70123e+06
passband_emulator_eco,die_aspect,1.40124
passband_emulator_eco,eco_touched_pct,0.00849273
passband_emulator_eco,energy_per_cycle_pj,678.647
passband_emulator_eco,excepted_endpoints,6518
passband_emulator_eco,exceptions,20
passband_emulator_eco,hold_slack_ns,0.096761
passband_emulator_eco,max_delays_ns,7.3
passband_emulator_eco,period_ns,7.326
passband_emulator_eco,power_mw,92.6354
passband_emulator_eco,setup_slack_ns,0.066131
passband_emulator_eco,synth_cells,90905
passband_emulator_eco,timed_endpoints,45658
passband_emulator_eco,wire_length_um,5.66188e+06
passband_emulator_metal,bench_frame_cycles,16
passband_emulator_metal,bench_latency_cycles,17
passband_emulator_metal,cell_area_um2,1.50886e+06
passband_emulator_metal,core_area_um2,4.6084e+06
passband_emulator_metal,die_area_um2,4.70123e+06
passband_emulator_metal,die_aspect,1.40124
passband_emulator_metal,energy_per_cycle_pj,678.776
passband_emulator_metal,excepted_endpoints,6518
passband_emulator_metal,exceptions,20
passband_emulator_metal,hold_slack_ns,0.094969
passband_emulator_metal,max_delays_ns,7.3
passband_emulator_metal,period_ns,7.326
passband_emulator_metal,power_mw,92.653
passband_emulator_metal,setup_slack_ns,0.065807
passband_emulator_metal,synth_cells,90908
passband_emulator_metal,timed_endpoints,45670
passband_emulator_metal,wire_length_um,5.67792e+06
passband_emulator_se,bench_frame_cycles,32
passband_emulator_se,bench_latency_cycles,29
passband_emulator_se,cell_area_um2,936078
passband_emulator_se,core_area_um2,3.04393e+06
passband_emulator_se,die_area_um2,3.11946e+06
passband_emulator_se,die_aspect,1.40073
passband_emulator_se,energy_per_cycle_pj,393.81
passband_emulator_se,excepted_endpoints,6536
passband_emulator_se,exceptions,20
passband_emulator_se,hold_slack_ns,0.0748
passband_emulator_se,max_delays_ns,7.3
passband_emulator_se,period_ns,7.326
passband_emulator_se,power_mw,53.7551
passband_emulator_se,setup_slack_ns,0.063459
passband_emulator_se,synth_cells,54207
passband_emulator_se,timed_endpoints,33500
passband_emulator_se,wire_length_um,3.35233e+06
