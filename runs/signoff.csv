name,figure,value
qzpe,bench_match_block_cycles,1027
qzpe,bench_unmatched_block_cycles,2048
qzpe,cell_area_um2,19896.6
qzpe,core_area_um2,71875.4
qzpe,die_area_um2,74276.8
qzpe,excepted_endpoints,2352
qzpe,exceptions,14
qzpe,hold_slack_ns,0.006723
qzpe,max_delays_ns,0.666
qzpe,period_ns,0.666
qzpe,power_mw,140.193
qzpe,setup_slack_ns,0.003004
qzpe,synth_cells,109716
qzpe,timed_endpoints,119922
qzpe,wire_length_um,1.4392e+06
qzpe_eco1,bench_match_block_cycles,1024
qzpe_eco1,bench_unmatched_block_cycles,2048
qzpe_eco1,cell_area_um2,20674.4
qzpe_eco1,core_area_um2,71875.4
qzpe_eco1,die_area_um2,74276.8
qzpe_eco1,excepted_endpoints,2352
qzpe_eco1,exceptions,14
qzpe_eco1,hold_slack_ns,0.007915
qzpe_eco1,max_delays_ns,0.714
qzpe_eco1,period_ns,0.714
qzpe_eco1,power_mw,204.054
qzpe_eco1,setup_slack_ns,0.0178
qzpe_eco1,synth_cells,112604
qzpe_eco1,timed_endpoints,119990
qzpe_eco1,wire_length_um,1.44384e+06
