name,figure,value
malambo_tile,bench_cycles_per_candidate,16
malambo_tile,cell_area_um2,11479.9
malambo_tile,core_area_um2,33922
malambo_tile,die_area_um2,34770.7
malambo_tile,excepted_endpoints,0
malambo_tile,exceptions,2
malambo_tile,hold_slack_ns,0.007559
malambo_tile,period_ns,0.8417
malambo_tile,power_mw,59.5888
malambo_tile,setup_slack_ns,0.001488
malambo_tile,synth_cells,78203
malambo_tile,timed_endpoints,38394
malambo_tile,wire_length_um,563919
malambo_top,bench_cycles_per_candidate,16
malambo_top,cell_area_um2,4692.11
malambo_top,core_area_um2,183967
malambo_top,die_area_um2,185939
malambo_top,excepted_endpoints,1108
malambo_top,exceptions,18
malambo_top,hold_slack_ns,0.004572
malambo_top,max_delays_ns,0.8
malambo_top,period_ns,0.8417
malambo_top,power_mw,261.464
malambo_top,setup_slack_ns,0.008835
malambo_top,synth_cells,18760
malambo_top,timed_endpoints,23430
malambo_top,wire_length_um,546898
