name,figure,value
sittellon_nb,bench_bist_end_ns,303159
sittellon_nb,bench_bist_start_ns,18179.1
sittellon_nb,bench_peak_end_ns,362348
sittellon_nb,bench_peak_start_ns,235218
sittellon_nb,bench_read_end_ns,235204
sittellon_nb,bench_read_mbps,87.43
sittellon_nb,bench_read_start_ns,115204
sittellon_nb,cell_area_um2,842246
sittellon_nb,core_area_um2,3.18237e+06
sittellon_nb,die_area_um2,6.68222e+06
sittellon_nb,excepted_endpoints,1936
sittellon_nb,exceptions,30
sittellon_nb,hold_slack_ns,0.03165
sittellon_nb,max_delays_ns,7.5
sittellon_nb,multicycles,5
sittellon_nb,period_ns,7.5
sittellon_nb,setup_slack_ns,0.032927
sittellon_nb,synth_cells,37505
sittellon_nb,timed_endpoints,72864
sittellon_nb,wire_length_um,4.88646e+06
