name,figure,value
fqu_tile,bench_wave_cycles,8
fqu_tile,bench_wave_cycles_p16,28.4
fqu_tile,cell_area_um2,7114.68
fqu_tile,core_area_um2,12092.7
fqu_tile,die_area_um2,12602.4
fqu_tile,excepted_endpoints,0
fqu_tile,exceptions,2
fqu_tile,hold_slack_ns,0.004809
fqu_tile,period_ns,0.943
fqu_tile,power_mw,5.49876
fqu_tile,setup_slack_ns,0.014587
fqu_tile,synth_cells,44527
fqu_tile,timed_endpoints,30434
fqu_tile,wire_length_um,233188
