name,figure,value
rwb_tile,bench_cycles,10991
rwb_tile,bench_window_cycles,26.98
rwb_tile,cell_area_um2,953885
rwb_tile,core_area_um2,1.99458e+06
rwb_tile,die_area_um2,2.05663e+06
rwb_tile,excepted_endpoints,464
rwb_tile,exceptions,10
rwb_tile,hold_slack_ns,0.076151
rwb_tile,max_delays_ns,57.8125
rwb_tile,period_ns,7.8125
rwb_tile,power_mw,33.4627
rwb_tile,setup_slack_ns,0.826357
rwb_tile,synth_cells,44355
rwb_tile,timed_endpoints,39102
rwb_tile,wire_length_um,4.02634e+06
