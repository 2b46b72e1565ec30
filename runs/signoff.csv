name,figure,value
reasm,bench_egress_cycles_per_beat,0.9666
reasm,bench_ingress_stall_cycles,0
reasm,cell_area_um2,18578.5
reasm,core_area_um2,126242
reasm,die_area_um2,129333
reasm,excepted_endpoints,319
reasm,exceptions,15
reasm,hold_slack_ns,0.007308
reasm,max_delays_ns,0.7407
reasm,period_ns,0.7407
reasm,power_mw,451.65
reasm,setup_slack_ns,0.016663
reasm,synth_cells,80204
reasm,timed_endpoints,139139
reasm,wire_length_um,1.95203e+06
reasm_eco,bench_egress_cycles_per_beat,0.9666
reasm_eco,bench_ingress_stall_cycles,0
reasm_eco,cell_area_um2,18607.6
reasm_eco,core_area_um2,126242
reasm_eco,die_area_um2,129333
reasm_eco,excepted_endpoints,319
reasm_eco,exceptions,15
reasm_eco,hold_slack_ns,0.007304
reasm_eco,max_delays_ns,0.7407
reasm_eco,period_ns,0.7407
reasm_eco,power_mw,451.728
reasm_eco,setup_slack_ns,0.015762
reasm_eco,synth_cells,80847
reasm_eco,timed_endpoints,139239
reasm_eco,wire_length_um,1.95763e+06
