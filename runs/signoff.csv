name,figure,value
fqu_tile,bench_wave_cycles,8
fqu_tile,bench_wave_cycles_p16,28.4
fqu_tile,cell_area_um2,7161
fqu_tile,core_area_um2,12092.7
fqu_tile,die_area_um2,12602.4
fqu_tile,excepted_endpoints,0
fqu_tile,exceptions,2
fqu_tile,hold_slack_ns,0.006331
fqu_tile,period_ns,0.943
fqu_tile,power_mw,5.64364
fqu_tile,setup_slack_ns,0.005476
fqu_tile,synth_cells,44218
fqu_tile,timed_endpoints,30434
fqu_tile,wire_length_um,236407
fqu_top,bench_wave_cycles,8
fqu_top,bench_wave_cycles_p16,28.4
fqu_top,cell_area_um2,9306.63
fqu_top,core_area_um2,137454
fqu_top,die_area_um2,139065
fqu_top,excepted_endpoints,2260
fqu_top,exceptions,30
fqu_top,hold_slack_ns,0.005528
fqu_top,max_delays_ns,0.943
fqu_top,period_ns,0.943
fqu_top,power_mw,125.555
fqu_top,setup_slack_ns,0.002105
fqu_top,synth_cells,36647
fqu_top,timed_endpoints,54340
fqu_top,wire_length_um,846263
