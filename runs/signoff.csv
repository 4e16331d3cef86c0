name,figure,value
qdm_bank,bench_cycles,6235
qdm_bank,bench_deq_latency_cycles,11
qdm_bank,bench_deq_per_cycle,4
qdm_bank,bench_enq_per_cycle,4
qdm_bank,bench_random_requests_per_cycle,3.92
qdm_bank,bench_scrub_enq_per_cycle,3.99976
qdm_bank,bench_workload_end_ns,6014.1
qdm_bank,bench_workload_start_ns,1310.1
qdm_bank,cell_area_um2,4402.3
qdm_bank,core_area_um2,10831.5
qdm_bank,die_area_um2,11288.9
qdm_bank,excepted_endpoints,0
qdm_bank,exceptions,2
qdm_bank,hold_slack_ns,0.007436
qdm_bank,period_ns,1.176
qdm_bank,power_mw,63.3932
qdm_bank,setup_slack_ns,0.036042
qdm_bank,synth_cells,26514
qdm_bank,timed_endpoints,21134
qdm_bank,wire_length_um,203913
qdm_bank_eco,bench_cycles,6235
qdm_bank_eco,bench_deq_latency_cycles,11
qdm_bank_eco,bench_deq_per_cycle,4
qdm_bank_eco,bench_enq_per_cycle,4
qdm_bank_eco,bench_random_requests_per_cycle,3.92
qdm_bank_eco,bench_scrub_enq_per_cycle,3.99976
qdm_bank_eco,bench_workload_end_ns,6014.1
qdm_bank_eco,bench_workload_start_ns,1310.1
qdm_bank_eco,cell_area_um2,4402.3
qdm_bank_eco,core_area_um2,10831.5
qdm_bank_eco,die_area_um2,11288.9
qdm_bank_eco,excepted_endpoints,0
qdm_bank_eco,exceptions,2
qdm_bank_eco,hold_slack_ns,0.007436
qdm_bank_eco,period_ns,1.176
qdm_bank_eco,power_mw,63.3932
qdm_bank_eco,setup_slack_ns,0.036042
qdm_bank_eco,synth_cells,26514
qdm_bank_eco,timed_endpoints,21134
qdm_bank_eco,wire_length_um,203913
qdm_top,bench_cycles,6235
qdm_top,bench_deq_latency_cycles,11
qdm_top,bench_deq_per_cycle,4
qdm_top,bench_enq_per_cycle,4
qdm_top,bench_random_requests_per_cycle,3.92
qdm_top,bench_scrub_enq_per_cycle,3.99976
qdm_top,bench_workload_end_ns,6014.1
qdm_top,bench_workload_start_ns,1310.1
qdm_top,cell_area_um2,3426.69
qdm_top,core_area_um2,124966
qdm_top,die_area_um2,126591
qdm_top,excepted_endpoints,872
qdm_top,exceptions,16
qdm_top,hold_slack_ns,0.002775
qdm_top,max_delays_ns,22.376
qdm_top,period_ns,1.176
qdm_top,power_mw,520.043
qdm_top,setup_slack_ns,0.01061
qdm_top,synth_cells,17664
qdm_top,timed_endpoints,15306
qdm_top,wire_length_um,680190
qdm_top_eco,bench_cycles,6235
qdm_top_eco,bench_deq_latency_cycles,11
qdm_top_eco,bench_deq_per_cycle,4
qdm_top_eco,bench_enq_per_cycle,4
qdm_top_eco,bench_random_requests_per_cycle,3.92
qdm_top_eco,bench_scrub_enq_per_cycle,3.99976
qdm_top_eco,bench_workload_end_ns,6014.1
qdm_top_eco,bench_workload_start_ns,1310.1
qdm_top_eco,cell_area_um2,3437.34
qdm_top_eco,core_area_um2,124966
qdm_top_eco,die_area_um2,126591
qdm_top_eco,excepted_endpoints,872
qdm_top_eco,exceptions,16
qdm_top_eco,hold_slack_ns,0.002848
qdm_top_eco,max_delays_ns,22.376
qdm_top_eco,period_ns,1.176
qdm_top_eco,power_mw,520.134
qdm_top_eco,setup_slack_ns,0.010599
qdm_top_eco,synth_cells,17664
qdm_top_eco,timed_endpoints,15306
qdm_top_eco,wire_length_um,694749
