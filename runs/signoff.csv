name,figure,value
rubythroat_bsc,bench_cycles_per_symbol,2
rubythroat_bsc,cell_area_um2,1.22131e+06
rubythroat_bsc,core_area_um2,6.87038e+06
rubythroat_bsc,die_area_um2,6.93741e+06
rubythroat_bsc,excepted_endpoints,13562
rubythroat_bsc,exceptions,47
rubythroat_bsc,hold_slack_ns,0.049547
rubythroat_bsc,max_delays_ns,8.928
rubythroat_bsc,period_ns,8.928
rubythroat_bsc,power_mw,266.716
rubythroat_bsc,setup_slack_ns,0.130152
rubythroat_bsc,synth_cells,89268
rubythroat_bsc,timed_endpoints,97315
rubythroat_bsc,wire_length_um,7.56117e+06
