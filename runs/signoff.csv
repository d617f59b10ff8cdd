name,figure,value
bonaire_slice,bench_latency_max,6
bonaire_slice,bench_read_rate_pct,100
bonaire_slice,bench_store_rate_pct,50
bonaire_slice,cell_area_um2,7641.79
bonaire_slice,core_area_um2,28241
bonaire_slice,die_area_um2,28241
bonaire_slice,excepted_endpoints,0
bonaire_slice,exceptions,1
bonaire_slice,hold_slack_ns,0.014306
bonaire_slice,period_ns,0.714
bonaire_slice,power_mw,66.3087
bonaire_slice,setup_slack_ns,0.019949
bonaire_slice,synth_cells,38081
bonaire_slice,timed_endpoints,54690
bonaire_slice,wire_length_um,553942
