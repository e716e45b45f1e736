name,figure,value
tweed_tdec,bench_parser_cycles_per_word,1
tweed_tdec,bench_walk_cycles_per_block,1
tweed_tdec,cell_area_um2,12324
tweed_tdec,core_area_um2,31287.7
tweed_tdec,die_area_um2,32147.9
tweed_tdec,excepted_endpoints,338
tweed_tdec,exceptions,10
tweed_tdec,hold_slack_ns,0.007003
tweed_tdec,max_delays_ns,1
tweed_tdec,period_ns,1.25
tweed_tdec,power_mw,73.0749
tweed_tdec,setup_slack_ns,0.008309
tweed_tdec,synth_cells,86014
tweed_tdec,timed_endpoints,55941
tweed_tdec,wire_length_um,582900
