name,figure,value
adare_lane,bench_pass_cycles,67
adare_lane,cell_area_um2,1720.34
adare_lane,core_area_um2,2664.99
adare_lane,die_area_um2,2892.67
adare_lane,excepted_endpoints,0
adare_lane,exceptions,6
adare_lane,hold_slack_ns,0.00757
adare_lane,period_ns,0.941
adare_lane,power_mw,6.84167
adare_lane,setup_slack_ns,0.033967
adare_lane,synth_cells,10030
adare_lane,timed_endpoints,10370
adare_lane,wire_length_um,49243.8
