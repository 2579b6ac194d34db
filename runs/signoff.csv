name,figure,value
fqu_tile,bench_wave_cycles,8
fqu_tile,bench_wave_cycles_p16,28.4
fqu_tile,cell_area_um2,7397.98
fqu_tile,core_area_um2,12092.7
fqu_tile,die_area_um2,12602.4
fqu_tile,excepted_endpoints,0
fqu_tile,exceptions,2
fqu_tile,hold_slack_ns,0.003746
fqu_tile,period_ns,0.943
fqu_tile,power_mw,5.55139
fqu_tile,setup_slack_ns,0.028561
fqu_tile,synth_cells,44527
fqu_tile,timed_endpoints,30434
fqu_tile,wire_length_um,217731
