name,figure,value
upc,bench_beats_per_cycle,1
upc,bench_one_expert_beats_per_cycle,1
upc,cell_area_um2,14215.6
upc,core_area_um2,97528.3
upc,die_area_um2,99461.3
upc,excepted_endpoints,296
upc,exceptions,11
upc,hold_slack_ns,0.008499
upc,max_delays_ns,10.847
upc,period_ns,0.847
upc,power_mw,188.565
upc,setup_slack_ns,0.014243
upc,synth_cells,68726
upc,timed_endpoints,80494
upc,wire_length_um,2.02371e+06
