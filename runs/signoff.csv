name,figure,value
sswd,bench_decode_cycles,539
sswd,bench_decode_cycles_at_cap,539
sswd,bench_iterations_run,4
sswd,bench_ppdu_gap_ns,999
sswd,bench_record_latency_ns,943
sswd,bench_records_at_cap,1
sswd,bench_records_lost,0
sswd,cell_area_um2,10672.7
sswd,core_area_um2,26358.6
sswd,die_area_um2,27079.1
sswd,excepted_endpoints,39206
sswd,exceptions,13
sswd,hold_slack_ns,0.007454
sswd,max_delays_ns,14.26
sswd,period_ns,0.852
sswd,power_mw,60.3736
sswd,setup_slack_ns,0.072607
sswd,synth_cells,54518
sswd,timed_endpoints,92529
sswd,wire_length_um,376015
sswd-id,bench_decode_cycles,539
sswd-id,bench_decode_cycles_at_cap,539
sswd-id,bench_iterations_run,4
sswd-id,bench_ppdu_gap_ns,999
sswd-id,bench_record_latency_ns,943
sswd-id,bench_records_at_cap,1
sswd-id,bench_records_lost,0
sswd-id,cell_area_um2,10689.5
sswd-id,core_area_um2,26358.6
sswd-id,die_area_um2,27079.1
sswd-id,excepted_endpoints,39200
sswd-id,exceptions,13
sswd-id,hold_slack_ns,0.007453
sswd-id,max_delays_ns,14.26
sswd-id,period_ns,0.852
sswd-id,power_mw,60.4004
sswd-id,setup_slack_ns,0.04499
sswd-id,synth_cells,54249
sswd-id,timed_endpoints,92510
sswd-id,wire_length_um,381851
sswd42,bench_decode_cycles,538
sswd42,bench_decode_cycles_at_cap,538
sswd42,bench_iterations_run,8
sswd42,bench_ppdu_gap_ns,999
sswd42,bench_record_latency_ns,941
sswd42,bench_records_at_cap,5
sswd42,bench_records_lost,0
sswd42,cell_area_um2,11387.1
sswd42,core_area_um2,27450.6
sswd42,die_area_um2,28185.8
sswd42,excepted_endpoints,39768
sswd42,exceptions,13
sswd42,hold_slack_ns,0.007562
sswd42,max_delays_ns,14.26
sswd42,period_ns,0.852
sswd42,power_mw,61.3604
sswd42,setup_slack_ns,0.025123
sswd42,synth_cells,58578
sswd42,timed_endpoints,94045
sswd42,wire_length_um,408952
sswd42-id,bench_decode_cycles,538
sswd42-id,bench_decode_cycles_at_cap,538
sswd42-id,bench_iterations_run,8
sswd42-id,bench_ppdu_gap_ns,999
sswd42-id,bench_record_latency_ns,941
sswd42-id,bench_records_at_cap,5
sswd42-id,bench_records_lost,0
sswd42-id,cell_area_um2,11439.3
sswd42-id,core_area_um2,27450.6
sswd42-id,die_area_um2,28185.8
sswd42-id,excepted_endpoints,39762
sswd42-id,exceptions,13
sswd42-id,hold_slack_ns,0.008073
sswd42-id,max_delays_ns,14.26
sswd42-id,period_ns,0.852
sswd42-id,power_mw,61.2794
sswd42-id,setup_slack_ns,0.070842
sswd42-id,synth_cells,58549
sswd42-id,timed_endpoints,94026
sswd42-id,wire_length_um,422010
sswd_compact,bench_decode_cycles,539
sswd_compact,bench_decode_cycles_at_cap,539
sswd_compact,bench_iterations_run,4
sswd_compact,bench_ppdu_gap_ns,999
sswd_compact,bench_record_latency_ns,943
sswd_compact,bench_records_at_cap,1
sswd_compact,bench_records_lost,0
sswd_compact,cell_area_um2,10784.2
sswd_compact,core_area_um2,22717.9
sswd_compact,die_area_um2,23387
sswd_compact,excepted_endpoints,39206
sswd_compact,exceptions,13
sswd_compact,hold_slack_ns,0.007368
sswd_compact,max_delays_ns,14.26
sswd_compact,period_ns,0.852
sswd_compact,power_mw,60.396
sswd_compact,setup_slack_ns,0.104941
sswd_compact,synth_cells,54327
sswd_compact,timed_endpoints,92529
sswd_compact,wire_length_um,382772
sswd_lp,bench_decode_cycles,539
sswd_lp,bench_decode_cycles_at_cap,539
sswd_lp,bench_iterations_run,4
sswd_lp,bench_ppdu_gap_ns,999
sswd_lp,bench_record_latency_ns,943
sswd_lp,bench_records_at_cap,1
sswd_lp,bench_records_lost,0
sswd_lp,cell_area_um2,10675.4
sswd_lp,core_area_um2,22717.9
sswd_lp,die_area_um2,23387
sswd_lp,excepted_endpoints,39242
sswd_lp,exceptions,13
sswd_lp,hold_slack_ns,0.007383
sswd_lp,max_delays_ns,14.26
sswd_lp,period_ns,0.852
sswd_lp,power_mw,55.3606
sswd_lp,setup_slack_ns,0.054449
sswd_lp,synth_cells,54291
sswd_lp,timed_endpoints,92558
sswd_lp,wire_length_um,374582
