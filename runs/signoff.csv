name,figure,value
ibisbill_act,bench_lanes,2
ibisbill_act,bench_unit_cycles,3072
ibisbill_act,cell_area_um2,21197
ibisbill_act,core_area_um2,65293.3
ibisbill_act,die_area_um2,67581
ibisbill_act,excepted_endpoints,3776
ibisbill_act,exceptions,16
ibisbill_act,hold_slack_ns,0.005061
ibisbill_act,max_delays_ns,10.6667
ibisbill_act,period_ns,0.6667
ibisbill_act,power_mw,341.091
ibisbill_act,setup_slack_ns,0.003199
ibisbill_act,synth_cells,122029
ibisbill_act,timed_endpoints,96816
ibisbill_act,unit_lane_cycles,6144
ibisbill_act,wire_length_um,1.07078e+06
