name,figure,value
passband_emulator,bench_frame_cycles,16
passband_emulator,bench_latency_cycles,17
passband_emulator,cell_area_um2,1.48791e+06
passband_emulator,core_area_um2,4.6084e+06
passband_emulator,die_area_um2,4.70123e+06
passband_emulator,excepted_endpoints,6054
passband_emulator,exceptions,20
passband_emulator,hold_slack_ns,0.106637
passband_emulator,max_delays_ns,7.3
passband_emulator,period_ns,7.692
passband_emulator,power_mw,98.0716
passband_emulator,setup_slack_ns,0.018963
passband_emulator,synth_cells,92068
passband_emulator,timed_endpoints,44344
passband_emulator,wire_length_um,5.67525e+06
