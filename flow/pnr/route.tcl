# Routing stage

source [file dirname [info script]]/common.tcl

step "load the clock tree stage at both corners"
set ::clock_tree_built 1
load_stage_corners 5_cts.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_repair_cells
set_wire_rc -clock -layer M5

# Route clocks from M4 up, and leave each layer a margin for the detailed router.
# M2 and M3 get the widest margins, for the cells' pin access: with 0.15 on every
# layer the lane's global route put 55% on M2 and 11% on M5, and its detailed
# routing still had 5,570 violations after three iterations. The lane's pins
# alone ask for about as much M2 as a margin of 0.4 leaves, and with 0.4 on M2
# and 0.25 on M3 its global route was still in its extra rounds after 24 of them
# (about 10 minutes), while the queue's converged at once.
array set m2_adjustment {parser_lane 0.3 record_queue 0.4 record_parser 0.4}
array set m3_adjustment {parser_lane 0.2 record_queue 0.25 record_parser 0.25}
set clock_bottom_layer M4
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_bottom_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.15
set_global_routing_layer_adjustment M2 [env_or M2_ADJUSTMENT $m2_adjustment($level)]
set_global_routing_layer_adjustment M3 [env_or M3_ADJUSTMENT $m3_adjustment($level)]

step "global routing"
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $build_dir/5_1_congestion.rpt
estimate_parasitics -global_routing
report_corner_slack

# Repair what the routed wires break, and route the changes
step "repair after global routing"
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp
repair_hold [env_or HOLD_MARGIN 15]
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion_repaired.rpt
estimate_parasitics -global_routing
report_corner_slack
global_connect
check_placement -verbose
save_stage 5_1_grt.odb

step "detailed routing"
route_details 5_2_route_drc.rpt
save_stage 5_2_route.odb

step "done"
