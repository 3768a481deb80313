# Final stage

source [file dirname [info script]]/common.tcl

step "load the routed stage after its timing and load ECOs"
read_db $build_dir/5_4_load.odb
set block [ord::get_db_block]

step "fill"
# Fill the empty sites with decaps, then plain fillers, in each threshold flavour
# since the placer matches a filler to its neighbours' implant
set fillers {}
foreach vt $vt_suffixes {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Write the database and views before extraction, which drops the router's patches
step "write the final views"
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
puts "saved $build_dir/6_final.odb"

step "extraction"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# Report timing at both corners on the extracted wires
step "reports"
define_corners SS FF
read_corner_libraries SS SS
read_corner_libraries FF FF
set ::clock_tree_built 1
# One read per corner: read once, the fast corner's hold was 6 ps off sign-off's
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/6_final.spef
}
read_constraints [env_or SDC_FUNC $root_dir/flow/constraints/${level}_func.sdc]
set_propagated_clock [all_clocks]
report_corner_slack
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build_dir/6_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build_dir/6_final_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -setup -digits 1
report_design_area
report_flavours
step "done"
