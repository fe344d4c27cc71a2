name,figure,value
qzpe,bench_match_block_cycles,1024
qzpe,bench_unmatched_block_cycles,2048
qzpe,cell_area_um2,20649.1
qzpe,core_area_um2,71875.4
qzpe,die_area_um2,74276.8
qzpe,excepted_endpoints,2352
qzpe,exceptions,14
qzpe,hold_slack_ns,0.007915
qzpe,max_delays_ns,0.714
qzpe,period_ns,0.714
qzpe,power_mw,203.968
qzpe,setup_slack_ns,0.017811
qzpe,synth_cells,113704
qzpe,timed_endpoints,119862
qzpe,wire_length_um,1.43904e+06
