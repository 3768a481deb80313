name,figure,value
record_queue,bench_desc_per_kilocycle,1000
record_queue,bench_max_idle_per_segment,1
record_queue,bench_payload_latency_cycles,9
record_queue,bench_traffic_end_ns,7734.4
record_queue,bench_traffic_start_ns,3208.3
record_queue,cell_area_um2,3885.22
record_queue,core_area_um2,28158.9
record_queue,die_area_um2,28609.5
record_queue,excepted_endpoints,0
record_queue,exceptions,2
record_queue,hold_slack_ns,0.005073
record_queue,period_ns,1.0666
record_queue,power_mw,34.9112
record_queue,setup_slack_ns,0.001674
record_queue,synth_cells,13806
record_queue,timed_endpoints,26572
record_queue,wire_length_um,381112
