name,figure,value
bonaire_slice,bench_latency_max,6
bonaire_slice,bench_read_rate_pct,100
bonaire_slice,bench_store_rate_pct,50
bonaire_slice,cell_area_um2,7361.54
bonaire_slice,core_area_um2,28241
bonaire_slice,die_area_um2,28241
bonaire_slice,excepted_endpoints,0
bonaire_slice,exceptions,1
bonaire_slice,hold_slack_ns,0.013756
bonaire_slice,period_ns,0.714
bonaire_slice,power_mw,45.9399
bonaire_slice,setup_slack_ns,0.012037
bonaire_slice,synth_cells,32533
bonaire_slice,timed_endpoints,56002
bonaire_slice,wire_length_um,504212
bonaire_top,bench_read_rate_pct,100
bonaire_top,bench_store_rate_pct,50
bonaire_top,cell_area_um2,4029.78
bonaire_top,core_area_um2,300782
bonaire_top,die_area_um2,303314
bonaire_top,excepted_endpoints,175
bonaire_top,exceptions,9
bonaire_top,hold_slack_ns,0.006955
bonaire_top,max_delays_ns,0.714
bonaire_top,period_ns,0.714
bonaire_top,power_mw,548.826
bonaire_top,setup_slack_ns,0.003579
bonaire_top,synth_cells,12854
bonaire_top,timed_endpoints,32454
bonaire_top,wire_length_um,394470
bonaire_top_eco,bench_read_rate_pct,100
bonaire_top_eco,bench_store_rate_pct,50
bonaire_top_eco,cell_area_um2,4322.23
bonaire_top_eco,core_area_um2,300782
bonaire_top_eco,die_area_um2,303314
bonaire_top_eco,excepted_endpoints,172
bonaire_top_eco,exceptions,8
bonaire_top_eco,hold_slack_ns,0.00743
bonaire_top_eco,max_delays_ns,0.714
bonaire_top_eco,period_ns,0.714
bonaire_top_eco,power_mw,380.458
bonaire_top_eco,setup_slack_ns,0.002843
bonaire_top_eco,synth_cells,13816
bonaire_top_eco,timed_endpoints,32470
bonaire_top_eco,wire_length_um,395234
