name,figure,value
tweed_tdec,bench_parser_cycles_per_word,1
tweed_tdec,bench_walk_cycles_per_block,1
tweed_tdec,cell_area_um2,12388.4
tweed_tdec,core_area_um2,31287.7
tweed_tdec,die_area_um2,32147.9
tweed_tdec,excepted_endpoints,338
tweed_tdec,exceptions,10
tweed_tdec,hold_slack_ns,0.008182
tweed_tdec,max_delays_ns,1
tweed_tdec,period_ns,1.25
tweed_tdec,power_mw,67.2985
tweed_tdec,setup_slack_ns,0.018454
tweed_tdec,synth_cells,86763
tweed_tdec,timed_endpoints,55947
tweed_tdec,wire_length_um,595280
