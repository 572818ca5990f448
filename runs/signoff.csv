name,figure,value
ivr,bench_tile_cycles,768
ivr,cell_area_um2,11095.5
ivr,core_area_um2,40611
ivr,die_area_um2,41579.8
ivr,excepted_endpoints,626
ivr,exceptions,11
ivr,hold_slack_ns,0.006801
ivr,max_delays_ns,0.888
ivr,period_ns,0.88889
ivr,power_mw,75.6472
ivr,setup_slack_ns,0.023594
ivr,synth_cells,59082
ivr,timed_endpoints,48060
ivr,wire_length_um,479504
ivr_b0,bench_tile_cycles,768
ivr_b0,cell_area_um2,11107.1
ivr_b0,cells_changed_pct,0.229636
ivr_b0,core_area_um2,40611
ivr_b0,die_area_um2,41579.8
ivr_b0,excepted_endpoints,626
ivr_b0,exceptions,11
ivr_b0,hold_slack_ns,0.003164
ivr_b0,max_delays_ns,0.888
ivr_b0,period_ns,0.88889
ivr_b0,power_mw,75.6772
ivr_b0,setup_slack_ns,0.022052
ivr_b0,synth_cells,59082
ivr_b0,timed_endpoints,48060
ivr_b0,wire_length_um,479560
