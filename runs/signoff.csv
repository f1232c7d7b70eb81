name,figure,value
ibisbill_act,bench_lanes,2
ibisbill_act,bench_unit_cycles,3072
ibisbill_act,cell_area_um2,21166.5
ibisbill_act,core_area_um2,65293.3
ibisbill_act,die_area_um2,67581
ibisbill_act,excepted_endpoints,3776
ibisbill_act,exceptions,16
ibisbill_act,hold_slack_ns,0.006741
ibisbill_act,max_delays_ns,10.6667
ibisbill_act,period_ns,0.6667
ibisbill_act,power_mw,221.68
ibisbill_act,setup_slack_ns,0.00613
ibisbill_act,synth_cells,120611
ibisbill_act,timed_endpoints,96892
ibisbill_act,unit_lane_cycles,6144
ibisbill_act,wire_length_um,1.07161e+06
ibisbill_act_eco,bench_lanes,2
ibisbill_act_eco,bench_unit_cycles,3072
ibisbill_act_eco,cell_area_um2,21212.9
ibisbill_act_eco,core_area_um2,65293.3
ibisbill_act_eco,die_area_um2,67581
ibisbill_act_eco,excepted_endpoints,3780
ibisbill_act_eco,exceptions,16
ibisbill_act_eco,hold_slack_ns,0.006731
ibisbill_act_eco,max_delays_ns,10.6667
ibisbill_act_eco,period_ns,0.6667
ibisbill_act_eco,power_mw,221.837
ibisbill_act_eco,setup_slack_ns,0.004326
ibisbill_act_eco,synth_cells,121077
ibisbill_act_eco,timed_endpoints,96972
ibisbill_act_eco,unit_lane_cycles,6144
ibisbill_act_eco,wire_length_um,1.082e+06
