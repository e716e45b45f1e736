name,figure,value
tweed_tdec,bench_parser_cycles_per_word,1
tweed_tdec,bench_walk_cycles_per_block,1
tweed_tdec,cell_area_um2,13519.9
tweed_tdec,core_area_um2,31287.7
tweed_tdec,die_area_um2,32147.9
tweed_tdec,excepted_endpoints,338
tweed_tdec,exceptions,10
tweed_tdec,hold_slack_ns,0.009397
tweed_tdec,max_delays_ns,1
tweed_tdec,period_ns,1.25
tweed_tdec,power_mw,67.5836
tweed_tdec,setup_slack_ns,0.177719
tweed_tdec,synth_cells,95261
tweed_tdec,timed_endpoints,62671
tweed_tdec,wire_length_um,623003
tweed_tdec_1g,bench_parser_cycles_per_word,1
tweed_tdec_1g,bench_walk_cycles_per_block,1
tweed_tdec_1g,cell_area_um2,13519.9
tweed_tdec_1g,core_area_um2,31287.7
tweed_tdec_1g,die_area_um2,32147.9
tweed_tdec_1g,excepted_endpoints,338
tweed_tdec_1g,exceptions,10
tweed_tdec_1g,hold_slack_ns,0.009397
tweed_tdec_1g,max_delays_ns,1
tweed_tdec_1g,period_ns,1
tweed_tdec_1g,power_mw,83.3814
tweed_tdec_1g,setup_slack_ns,0.017909
tweed_tdec_1g,synth_cells,95261
tweed_tdec_1g,timed_endpoints,62671
tweed_tdec_1g,wire_length_um,623003
