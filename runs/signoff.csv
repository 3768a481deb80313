name,figure,value
parser_lane,bench_cases_passed,16
parser_lane,bench_cases_run,16
parser_lane,bench_desc_per_kilocycle,1000
parser_lane,bench_lane_desc_per_kilocycle,500
parser_lane,bench_max_idle_per_segment,1
parser_lane,bench_payload_latency_cycles,9
parser_lane,bench_traffic_end_ns,7734.4
parser_lane,bench_traffic_start_ns,3208.3
parser_lane,cell_area_um2,6948.62
parser_lane,core_area_um2,16188.6
parser_lane,die_area_um2,16460
parser_lane,excepted_endpoints,0
parser_lane,exceptions,2
parser_lane,hold_slack_ns,0.012025
parser_lane,period_ns,1.0666
parser_lane,power_mw,22.0535
parser_lane,setup_slack_ns,0.00048
parser_lane,synth_cells,44131
parser_lane,timed_endpoints,27548
parser_lane,wire_length_um,452845
parser_lane-revision_b,bench_cases_passed,16
parser_lane-revision_b,bench_cases_run,16
parser_lane-revision_b,bench_desc_per_kilocycle,1000
parser_lane-revision_b,bench_lane_desc_per_kilocycle,500
parser_lane-revision_b,bench_max_idle_per_segment,1
parser_lane-revision_b,bench_payload_latency_cycles,9
parser_lane-revision_b,bench_traffic_end_ns,7734.4
parser_lane-revision_b,bench_traffic_start_ns,3208.3
parser_lane-revision_b,cell_area_um2,6789.99
parser_lane-revision_b,core_area_um2,16188.6
parser_lane-revision_b,die_area_um2,16460
parser_lane-revision_b,eco_cells_changed,1108
parser_lane-revision_b,excepted_endpoints,0
parser_lane-revision_b,exceptions,2
parser_lane-revision_b,hold_slack_ns,0.009002
parser_lane-revision_b,period_ns,1.0666
parser_lane-revision_b,power_mw,21.831
parser_lane-revision_b,setup_slack_ns,-0.038253
parser_lane-revision_b,synth_cells,43233
parser_lane-revision_b,timed_endpoints,27646
parser_lane-revision_b,wire_length_um,451139
record_parser,bench_cases_passed,16
record_parser,bench_cases_run,16
record_parser,bench_desc_per_kilocycle,1000
record_parser,bench_lane_desc_per_kilocycle,500
record_parser,bench_max_idle_per_segment,1
record_parser,bench_payload_latency_cycles,9
record_parser,bench_traffic_end_ns,7734.4
record_parser,bench_traffic_start_ns,3208.3
record_parser,cell_area_um2,4811.11
record_parser,core_area_um2,115140
record_parser,die_area_um2,115799
record_parser,excepted_endpoints,1274
record_parser,exceptions,12
record_parser,hold_slack_ns,0.006108
record_parser,max_delays_ns,1.0666
record_parser,period_ns,1.0666
record_parser,power_mw,138.173
record_parser,setup_slack_ns,0.024101
record_parser,synth_cells,21038
record_parser,timed_endpoints,36273
record_parser,wire_length_um,694873
record_queue,bench_cases_passed,16
record_queue,bench_cases_run,16
record_queue,bench_desc_per_kilocycle,1000
record_queue,bench_lane_desc_per_kilocycle,500
record_queue,bench_max_idle_per_segment,1
record_queue,bench_payload_latency_cycles,9
record_queue,bench_traffic_end_ns,7734.4
record_queue,bench_traffic_start_ns,3208.3
record_queue,cell_area_um2,4224.38
record_queue,core_area_um2,28813.2
record_queue,die_area_um2,29266.2
record_queue,excepted_endpoints,0
record_queue,exceptions,2
record_queue,hold_slack_ns,0.012219
record_queue,period_ns,1.0666
record_queue,power_mw,35.2432
record_queue,setup_slack_ns,0.028617
record_queue,synth_cells,15737
record_queue,timed_endpoints,29732
record_queue,wire_length_um,417455
