name,figure,value
ivr,bench_tile_cycles,768
ivr,cell_area_um2,10018.6
ivr,core_area_um2,40611
ivr,die_area_um2,41579.8
ivr,excepted_endpoints,626
ivr,exceptions,11
ivr,hold_slack_ns,0.013962
ivr,max_delays_ns,0.888
ivr,period_ns,0.88889
ivr,power_mw,67.3602
ivr,setup_slack_ns,0.017051
ivr,synth_cells,50406
ivr,timed_endpoints,49098
ivr,wire_length_um,427232
ivr_1g25,bench_tile_cycles,768
ivr_1g25,cell_area_um2,10989.5
ivr_1g25,core_area_um2,40611
ivr_1g25,die_area_um2,41579.8
ivr_1g25,excepted_endpoints,628
ivr_1g25,exceptions,11
ivr_1g25,hold_slack_ns,0.005579
ivr_1g25,max_delays_ns,0.8
ivr_1g25,period_ns,0.8
ivr_1g25,power_mw,77.4967
ivr_1g25,setup_slack_ns,0.009454
ivr_1g25,synth_cells,53311
ivr_1g25,timed_endpoints,56726
ivr_1g25,wire_length_um,490220
ivr_b0,bench_tile_cycles,768
ivr_b0,cell_area_um2,10052.4
ivr_b0,cells_changed_pct,0.848912
ivr_b0,core_area_um2,40611
ivr_b0,die_area_um2,41579.8
ivr_b0,excepted_endpoints,626
ivr_b0,exceptions,11
ivr_b0,hold_slack_ns,0.008956
ivr_b0,max_delays_ns,0.888
ivr_b0,period_ns,0.88889
ivr_b0,power_mw,67.4602
ivr_b0,setup_slack_ns,0.016608
ivr_b0,synth_cells,50406
ivr_b0,timed_endpoints,49098
ivr_b0,wire_length_um,427516
ivr_c0,bench_tile_cycles,768
ivr_c0,cell_area_um2,10052.4
ivr_c0,core_area_um2,40611
ivr_c0,die_area_um2,41579.8
ivr_c0,excepted_endpoints,628
ivr_c0,exceptions,11
ivr_c0,hold_slack_ns,0.008956
ivr_c0,max_delays_ns,0.888
ivr_c0,period_ns,0.88889
ivr_c0,power_mw,67.4735
ivr_c0,setup_slack_ns,0.015558
ivr_c0,synth_cells,50613
ivr_c0,timed_endpoints,49104
ivr_c0,wire_length_um,430066
ivr_sq,bench_tile_cycles,768
ivr_sq,cell_area_um2,10145.1
ivr_sq,core_area_um2,34909.2
ivr_sq,die_area_um2,35721
ivr_sq,excepted_endpoints,628
ivr_sq,exceptions,11
ivr_sq,hold_slack_ns,0.008188
ivr_sq,max_delays_ns,0.888
ivr_sq,period_ns,0.88889
ivr_sq,power_mw,68.5791
ivr_sq,setup_slack_ns,0.021525
ivr_sq,synth_cells,49678
ivr_sq,timed_endpoints,49190
ivr_sq,wire_length_um,494192
