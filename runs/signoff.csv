name,figure,value
ivr,bench_tile_cycles,768
ivr,cell_area_um2,9999.01
ivr,core_area_um2,40611
ivr,die_area_um2,41579.8
ivr,excepted_endpoints,626
ivr,exceptions,11
ivr,hold_slack_ns,0.01308
ivr,max_delays_ns,0.888
ivr,period_ns,0.88889
ivr,power_mw,67.6317
ivr,setup_slack_ns,0.031768
ivr,synth_cells,49991
ivr,timed_endpoints,49238
ivr,wire_length_um,429223
ivr_1g25,bench_tile_cycles,768
ivr_1g25,cell_area_um2,11006
ivr_1g25,core_area_um2,40611
ivr_1g25,die_area_um2,41579.8
ivr_1g25,excepted_endpoints,638
ivr_1g25,exceptions,11
ivr_1g25,hold_slack_ns,0.008036
ivr_1g25,max_delays_ns,0.8
ivr_1g25,period_ns,0.8
ivr_1g25,power_mw,78.2525
ivr_1g25,setup_slack_ns,0.017393
ivr_1g25,synth_cells,53478
ivr_1g25,timed_endpoints,56849
ivr_1g25,wire_length_um,484508
ivr_b0,bench_tile_cycles,768
ivr_b0,cell_area_um2,10040.1
ivr_b0,cells_changed_pct,0.912539
ivr_b0,core_area_um2,40611
ivr_b0,die_area_um2,41579.8
ivr_b0,excepted_endpoints,626
ivr_b0,exceptions,11
ivr_b0,hold_slack_ns,0.006046
ivr_b0,max_delays_ns,0.888
ivr_b0,period_ns,0.88889
ivr_b0,power_mw,67.7856
ivr_b0,setup_slack_ns,0.021583
ivr_b0,synth_cells,49991
ivr_b0,timed_endpoints,49238
ivr_b0,wire_length_um,429620
ivr_c0,bench_tile_cycles,768
ivr_c0,cell_area_um2,10040.1
ivr_c0,core_area_um2,40611
ivr_c0,die_area_um2,41579.8
ivr_c0,excepted_endpoints,628
ivr_c0,exceptions,11
ivr_c0,hold_slack_ns,0.006046
ivr_c0,max_delays_ns,0.888
ivr_c0,period_ns,0.88889
ivr_c0,power_mw,67.8023
ivr_c0,setup_slack_ns,0.021583
ivr_c0,synth_cells,50044
ivr_c0,timed_endpoints,49244
ivr_c0,wire_length_um,432598
ivr_sq,bench_tile_cycles,768
ivr_sq,cell_area_um2,10210.1
ivr_sq,core_area_um2,34909.2
ivr_sq,die_area_um2,35721
ivr_sq,excepted_endpoints,628
ivr_sq,exceptions,11
ivr_sq,hold_slack_ns,0.009067
ivr_sq,max_delays_ns,0.888
ivr_sq,period_ns,0.88889
ivr_sq,power_mw,69.4877
ivr_sq,setup_slack_ns,0.023758
ivr_sq,synth_cells,49906
ivr_sq,timed_endpoints,49330
ivr_sq,wire_length_um,518304
