name,figure,value
sswd,bench_decode_cycles,539
sswd,bench_ppdu_gap_ns,999
sswd,bench_record_latency_ns,943
sswd,bench_records_lost,0
sswd,cell_area_um2,10686.7
sswd,core_area_um2,26358.6
sswd,die_area_um2,27079.1
sswd,excepted_endpoints,39200
sswd,exceptions,13
sswd,hold_slack_ns,0.007453
sswd,max_delays_ns,14.26
sswd,period_ns,0.852
sswd,power_mw,60.4004
sswd,setup_slack_ns,0.04499
sswd,synth_cells,54337
sswd,timed_endpoints,92510
sswd,wire_length_um,381764
