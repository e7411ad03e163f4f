name,figure,value
rubythroat_bsc,bench_cycles_per_symbol,2
rubythroat_bsc,cell_area_um2,1.13581e+06
rubythroat_bsc,core_area_um2,6.87408e+06
rubythroat_bsc,die_area_um2,6.9412e+06
rubythroat_bsc,excepted_endpoints,13820
rubythroat_bsc,exceptions,47
rubythroat_bsc,hold_slack_ns,0.095037
rubythroat_bsc,max_delays_ns,48.928
rubythroat_bsc,period_ns,8.928
rubythroat_bsc,power_mw,251.78
rubythroat_bsc,setup_slack_ns,0.261325
rubythroat_bsc,synth_cells,90243
rubythroat_bsc,timed_endpoints,95779
rubythroat_bsc,wire_length_um,5.59043e+06
