name,figure,value
sswd,bench_decode_cycles,539
sswd,bench_ppdu_gap_ns,999
sswd,bench_record_latency_ns,943
sswd,bench_records_lost,0
sswd,cell_area_um2,10660.6
sswd,core_area_um2,26358.6
sswd,die_area_um2,27079.1
sswd,excepted_endpoints,39200
sswd,exceptions,13
sswd,hold_slack_ns,0.006839
sswd,max_delays_ns,14.26
sswd,period_ns,0.852
sswd,power_mw,60.5731
sswd,setup_slack_ns,0.056824
sswd,synth_cells,54337
sswd,timed_endpoints,92510
sswd,wire_length_um,381351
sswd-eco,bench_decode_cycles,539
sswd-eco,bench_ppdu_gap_ns,999
sswd-eco,bench_record_latency_ns,943
sswd-eco,bench_records_lost,0
sswd-eco,cell_area_um2,10661
sswd-eco,core_area_um2,26358.6
sswd-eco,die_area_um2,27079.1
sswd-eco,excepted_endpoints,39200
sswd-eco,exceptions,13
sswd-eco,hold_slack_ns,0.006839
sswd-eco,max_delays_ns,14.26
sswd-eco,period_ns,0.852
sswd-eco,power_mw,60.5785
sswd-eco,setup_slack_ns,0.056824
sswd-eco,synth_cells,54337
sswd-eco,timed_endpoints,92510
sswd-eco,wire_length_um,381352
