name,figure,value
auction_scheduler,bench_decision_latency_cycles,6
auction_scheduler,bench_event_interval_cycles,3
auction_scheduler,bench_start_interval_cycles,8
auction_scheduler,cell_area_um2,7584.18
auction_scheduler,core_area_um2,22937.7
auction_scheduler,die_area_um2,23610.1
auction_scheduler,excepted_endpoints,1708
auction_scheduler,exceptions,8
auction_scheduler,hold_slack_ns,0.007585
auction_scheduler,max_delays_ns,1.25
auction_scheduler,period_ns,1.25
auction_scheduler,power_mw,53.1614
auction_scheduler,setup_slack_ns,0.034592
auction_scheduler,synth_cells,43588
auction_scheduler,timed_endpoints,35666
auction_scheduler,wire_length_um,544714
auction_scheduler-eco,bench_decision_latency_cycles,6
auction_scheduler-eco,bench_event_interval_cycles,3
auction_scheduler-eco,bench_start_interval_cycles,8
auction_scheduler-eco,cell_area_um2,7146.05
auction_scheduler-eco,core_area_um2,22937.7
auction_scheduler-eco,die_area_um2,23610.1
auction_scheduler-eco,excepted_endpoints,1708
auction_scheduler-eco,exceptions,8
auction_scheduler-eco,hold_slack_ns,0.003869
auction_scheduler-eco,max_delays_ns,1.25
auction_scheduler-eco,period_ns,1.25
auction_scheduler-eco,power_mw,52.4639
auction_scheduler-eco,setup_slack_ns,0.062807
auction_scheduler-eco,synth_cells,42184
auction_scheduler-eco,timed_endpoints,34706
auction_scheduler-eco,wire_length_um,489317
