name,figure,value
rubythroat_bsc,bench_cycles_per_symbol,2
rubythroat_bsc,cell_area_um2,1.21292e+06
rubythroat_bsc,core_area_um2,6.87038e+06
rubythroat_bsc,die_area_um2,6.93741e+06
rubythroat_bsc,excepted_endpoints,13518
rubythroat_bsc,exceptions,47
rubythroat_bsc,hold_slack_ns,0.060047
rubythroat_bsc,max_delays_ns,8.928
rubythroat_bsc,period_ns,8.928
rubythroat_bsc,power_mw,224.985
rubythroat_bsc,setup_slack_ns,0.421473
rubythroat_bsc,synth_cells,91130
rubythroat_bsc,timed_endpoints,97932
rubythroat_bsc,wire_length_um,6.02372e+06
rubythroat_bsc-eco1,bench_cycles_per_symbol,2
rubythroat_bsc-eco1,cell_area_um2,1.22925e+06
rubythroat_bsc-eco1,core_area_um2,6.87038e+06
rubythroat_bsc-eco1,die_area_um2,6.93741e+06
rubythroat_bsc-eco1,excepted_endpoints,13850
rubythroat_bsc-eco1,exceptions,47
rubythroat_bsc-eco1,hold_slack_ns,0.051368
rubythroat_bsc-eco1,max_delays_ns,8.928
rubythroat_bsc-eco1,period_ns,8.928
rubythroat_bsc-eco1,power_mw,267.681
rubythroat_bsc-eco1,setup_slack_ns,0.106705
rubythroat_bsc-eco1,synth_cells,89426
rubythroat_bsc-eco1,timed_endpoints,97978
rubythroat_bsc-eco1,wire_length_um,7.68868e+06
