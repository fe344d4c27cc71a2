name,figure,value
qzpe,bench_match_block_cycles,1110
qzpe,bench_unmatched_block_cycles,2048
qzpe,cell_area_um2,20440.2
qzpe,core_area_um2,72610.8
qzpe,die_area_um2,75022.3
qzpe,excepted_endpoints,2352
qzpe,exceptions,14
qzpe,hold_slack_ns,0.005661
qzpe,max_delays_ns,0.714
qzpe,period_ns,0.714
qzpe,power_mw,198.477
qzpe,setup_slack_ns,0.002394
qzpe,synth_cells,112216
qzpe,timed_endpoints,115620
qzpe,wire_length_um,1.52538e+06
