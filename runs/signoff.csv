name,figure,value
upc,bench_beats_per_cycle,1
upc,bench_one_expert_beats_per_cycle,1
upc,cell_area_um2,13933.3
upc,core_area_um2,97301.2
upc,die_area_um2,99230.3
upc,excepted_endpoints,296
upc,exceptions,11
upc,hold_slack_ns,0.00964
upc,max_delays_ns,10.847
upc,period_ns,0.847
upc,power_mw,190.253
upc,setup_slack_ns,0.002861
upc,synth_cells,68510
upc,timed_endpoints,79538
upc,wire_length_um,1.94987e+06
