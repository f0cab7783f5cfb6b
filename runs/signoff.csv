name,figure,value
adare_lane,bench_pass_cycles,67
adare_lane,cell_area_um2,1695.03
adare_lane,core_area_um2,2664.99
adare_lane,die_area_um2,2892.67
adare_lane,excepted_endpoints,0
adare_lane,exceptions,6
adare_lane,hold_slack_ns,0.006068
adare_lane,period_ns,0.941
adare_lane,power_mw,6.84415
adare_lane,setup_slack_ns,0.032686
adare_lane,synth_cells,9985
adare_lane,timed_endpoints,15621
adare_lane,wire_length_um,49204.5
adare_wpc,bench_pass_cycles,71
adare_wpc,bench_pass_interval,64
adare_wpc,bench_pass_interval_port,64
adare_wpc,cell_area_um2,1799.39
adare_wpc,core_area_um2,33655.3
adare_wpc,die_area_um2,35273.3
adare_wpc,excepted_endpoints,1640
adare_wpc,exceptions,33
adare_wpc,hold_slack_ns,0.005343
adare_wpc,max_delays_ns,5.882
adare_wpc,period_ns,0.941
adare_wpc,power_mw,85.1381
adare_wpc,setup_slack_ns,0.010133
adare_wpc,synth_cells,8686
adare_wpc,timed_endpoints,28067
adare_wpc,wire_length_um,219283
adare_wpc_eco-eng_switched,bench_pass_cycles,71
adare_wpc_eco-eng_switched,bench_pass_interval,64
adare_wpc_eco-eng_switched,bench_pass_interval_port,64
adare_wpc_eco-eng_switched,cell_area_um2,1707.76
adare_wpc_eco-eng_switched,core_area_um2,33655.3
adare_wpc_eco-eng_switched,die_area_um2,35273.3
adare_wpc_eco-eng_switched,excepted_endpoints,801
adare_wpc_eco-eng_switched,exceptions,33
adare_wpc_eco-eng_switched,hold_slack_ns,0.004872
adare_wpc_eco-eng_switched,max_delays_ns,5.882
adare_wpc_eco-eng_switched,period_ns,0.941
adare_wpc_eco-eng_switched,power_mw,132.977
adare_wpc_eco-eng_switched,setup_slack_ns,0.040904
adare_wpc_eco-eng_switched,synth_cells,8773
adare_wpc_eco-eng_switched,timed_endpoints,19395
adare_wpc_eco-eng_switched,wire_length_um,209405
adare_wpc_eco-rehearsal,bench_pass_cycles,71
adare_wpc_eco-rehearsal,bench_pass_interval,64
adare_wpc_eco-rehearsal,bench_pass_interval_port,64
adare_wpc_eco-rehearsal,cell_area_um2,1707.76
adare_wpc_eco-rehearsal,core_area_um2,33655.3
adare_wpc_eco-rehearsal,die_area_um2,35273.3
adare_wpc_eco-rehearsal,excepted_endpoints,797
adare_wpc_eco-rehearsal,exceptions,33
adare_wpc_eco-rehearsal,hold_slack_ns,0.004927
adare_wpc_eco-rehearsal,max_delays_ns,5.882
adare_wpc_eco-rehearsal,period_ns,0.941
adare_wpc_eco-rehearsal,power_mw,132.967
adare_wpc_eco-rehearsal,setup_slack_ns,0.088443
adare_wpc_eco-rehearsal,synth_cells,8578
adare_wpc_eco-rehearsal,timed_endpoints,19377
adare_wpc_eco-rehearsal,wire_length_um,207406
adare_wpc_sq,bench_pass_cycles,71
adare_wpc_sq,bench_pass_interval,64
adare_wpc_sq,bench_pass_interval_port,64
adare_wpc_sq,cell_area_um2,1724
adare_wpc_sq,core_area_um2,33767.7
adare_wpc_sq,die_area_um2,35215.9
adare_wpc_sq,excepted_endpoints,1640
adare_wpc_sq,exceptions,33
adare_wpc_sq,hold_slack_ns,0.000937
adare_wpc_sq,max_delays_ns,5.882
adare_wpc_sq,period_ns,0.941
adare_wpc_sq,power_mw,84.8156
adare_wpc_sq,setup_slack_ns,0.01206
adare_wpc_sq,synth_cells,8686
adare_wpc_sq,timed_endpoints,28067
adare_wpc_sq,wire_length_um,193771
