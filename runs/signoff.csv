name,figure,value
linnet_rwb,bench_cycles,10991
linnet_rwb,bench_window_cycles,26.98
linnet_rwb,cell_area_um2,949947
linnet_rwb,core_area_um2,1.68758e+06
linnet_rwb,die_area_um2,1.04513e+07
linnet_rwb,die_aspect,1.99837
linnet_rwb,excepted_endpoints,572
linnet_rwb,exceptions,9
linnet_rwb,hold_slack_ns,0.083136
linnet_rwb,max_delays_ns,195.312
linnet_rwb,period_ns,7.8125
linnet_rwb,power_mw,147.311
linnet_rwb,setup_slack_ns,1.53941
linnet_rwb,synth_cells,33526
linnet_rwb,timed_endpoints,36920
linnet_rwb,wire_length_um,4.15308e+06
rwb_tile,bench_cycles,10991
rwb_tile,bench_window_cycles,26.98
rwb_tile,cell_area_um2,964272
rwb_tile,core_area_um2,1.99458e+06
rwb_tile,die_area_um2,2.05663e+06
rwb_tile,excepted_endpoints,464
rwb_tile,exceptions,10
rwb_tile,hold_slack_ns,0.086761
rwb_tile,max_delays_ns,57.8125
rwb_tile,period_ns,7.8125
rwb_tile,power_mw,33.2387
rwb_tile,setup_slack_ns,0.545561
rwb_tile,synth_cells,44674
rwb_tile,timed_endpoints,39110
rwb_tile,wire_length_um,4.05084e+06
