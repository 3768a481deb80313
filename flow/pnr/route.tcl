# Detailed routing stage: detailed routing of the saved global route

source [file dirname [info script]]/common.tcl

step "load the global route"
read_db $build_dir/5_1_grt.odb
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer

# Last iteration per level. The lane's routing reached 18 violations in its
# 12th iteration (about 75 minutes at 10 threads) and kept them through the
# 52nd; its 53rd ran single-threaded for over an hour without an end. What the
# iterations cannot clear is left in the report. The top stopped at its 3rd
# while its global route overflowed; on the pin plan it had 29 violations left
# there, so it now runs on like the queue.
array set end_iteration {parser_lane 24 record_queue 64 record_parser 64}

step "detailed routing"
detailed_route \
  -output_drc $build_dir/5_2_route_drc.rpt \
  -drc_report_iter_step 4 \
  -droute_end_iter [env_or ROUTE_END_ITERATION $end_iteration($level)] \
  -verbose 1
save_stage 5_2_route.odb

step "done"
