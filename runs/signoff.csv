name,figure,value
ivr,bench_tile_cycles,768
ivr,cell_area_um2,11094.5
ivr,core_area_um2,40611
ivr,die_area_um2,41579.8
ivr,excepted_endpoints,626
ivr,exceptions,11
ivr,hold_slack_ns,0.007663
ivr,max_delays_ns,0.888
ivr,period_ns,0.88889
ivr,power_mw,75.6436
ivr,setup_slack_ns,0.023594
ivr,synth_cells,59082
ivr,timed_endpoints,48060
ivr,wire_length_um,479497
