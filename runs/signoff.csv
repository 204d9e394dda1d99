name,figure,value
upc,bench_beats_per_cycle,1
upc,bench_one_expert_beats_per_cycle,1
upc,cell_area_um2,13708.3
upc,core_area_um2,97301.2
upc,die_area_um2,99230.3
upc,excepted_endpoints,296
upc,exceptions,11
upc,hold_slack_ns,0.007682
upc,max_delays_ns,10.847
upc,period_ns,0.847
upc,power_mw,188.291
upc,setup_slack_ns,0.00447
upc,synth_cells,68043
upc,timed_endpoints,79494
upc,wire_length_um,1.95488e+06
