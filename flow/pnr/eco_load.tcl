# Load ECO on the routed database, with extracted wires
#
# The timing ECO's repair works on Steiner estimates of the nets that it
# changes, and a net can read under its driver's capacitance limit there and
# over it once routed. On the clean run's lane, _51399_/Y (AOI21x1, the
# largest AOI21 of the kit, so no size up) drove four loads 20 um west and
# 18 um north of it and read 23.53 fF against 23.04 fF at SS; repair_design
# on estimates left it as it was. This stage reads the timing ECO's routed
# database on its own extracted wires, puts a buffer at the driver of each net
# over its capacitance limit, so that the driver sees the buffer's input alone
# and the buffer drives the wire, and routes the changed nets again. A level
# without such a net gets the timing ECO's database unchanged.

source [file dirname [info script]]/common.tcl

set input 5_3_eco
set output 5_4_load.odb

# Extract in a session of its own, as the timing ECO does: extraction drops the
# router's patches from the database in memory
step "extraction"
exec env STAGE=$input openroad -no_init -no_splash -exit -threads $::env(THREADS) \
  $flow_dir/extract.tcl > $build_dir/${input}_load_extract.log 2>@1

step "load $input at both corners"
set ::clock_tree_built 1
load_stage_corners $input.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/$input.spef
}
read_constraints [env_or SDC_FUNC $root_dir/flow/constraints/${level}_func.sdc]
set_propagated_clock [all_clocks]
report_corner_slack

# Swap the drivers of paths that miss setup to SLVT, which needs no routing.
# The timing ECO's last pass repairs its changed nets on estimates: on the
# mended lane it read +18.0 ps there and -7.2 ps at pay_mark[5] once they
# were routed. The swaps go on to a margin of 3 ps, since sign-off's setup
# has read up to 0.5 ps off the flow's on the same database.
source $flow_dir/swaps.tcl
set swapped 0
if {[sta::worst_slack_cmd max] < 0} {
  step "threshold swaps"
  set swapped [swap_to_slvt [env_or ECO_SWAP_ROUNDS 10] [env_or LOAD_SWAP_MARGIN 3.0]]
  puts [format "eco: %d cells to SLVT, worst setup slack %.1f ps, worst hold slack %.1f ps" $swapped \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
  report_corner_slack
}

# Driver pins over the capacitance limit, from the checks' own report. Its
# lines read: pin, limit, capacitance, slack, (VIOLATED).
proc capacitance_drivers {} {
  set drivers {}
  set count [sta::max_capacitance_violation_count]
  foreach line [split [tee -quiet -variable text {report_check_types -max_capacitance -violators}; set text] "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> name limit load slack]} {
      puts "eco: $name drives $load fF against $limit fF"
      lappend drivers $name
    }
  }
  if {[llength $drivers] != $count} {
    error "eco: [llength $drivers] capacitance misses read from the report, $count counted"
  }
  return [lsort -unique $drivers]
}

set drivers [capacitance_drivers]
if {[llength $drivers] == 0} {
  step "no net over its capacitance limit"
  if {$swapped > 0} {
    report_flavours
    save_stage $output
  } else {
    # Stamp the copy with the current time, as the timing ECO does
    file copy -force $build_dir/$input.odb $build_dir/$output
    file mtime $build_dir/$output [clock seconds]
  }
  step "done"
  exit
}

step "buffer [llength $drivers] nets"
# The timing ECO's layer margins for the changed nets
array set m2_adjustment {parser_lane 0.3 record_queue 0.4 record_parser 0.8}
array set m3_adjustment {parser_lane 0.2 record_queue 0.25 record_parser 0.25}
array set upper_adjustment {parser_lane 0.15 record_queue 0.15 record_parser 0.05}
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $upper_adjustment($level)
set_global_routing_layer_adjustment M2 $m2_adjustment($level)
set_global_routing_layer_adjustment M3 $m3_adjustment($level)
if {$level eq "record_parser"} {
  set_global_routing_layer_adjustment M6 0.0
  set_global_routing_layer_adjustment M7 0.0
}
remove_fillers
global_route -start_incremental

set buffer_cell [env_or LOAD_BUFFER_CELL BUFx4_ASAP7_75t_SL]
set dbu [$block getDefUnits]
set new_cells {}
set changed_nets {}
set index 0
foreach name $drivers {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "eco: driver pin $name not in the database"
  }
  set net [$iterm getNet]
  set driver [$iterm getInst]
  lassign [$driver getLocation] x y
  set buffer_name load_buffer_$index
  set net_name load_net_$index
  # The names given are base names, to which the command appends a number
  set buffer [insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $buffer_name -net_name $net_name]
  if {![string match *dbInst* $buffer]} {
    set buffer [sta::sta_to_db_inst $buffer]
  }
  if {$buffer eq "NULL" || $buffer eq ""} {
    error "eco: insert_buffer made no buffer on [$net getName]"
  }
  puts "eco: [$buffer getName] ($buffer_cell) after $name, [llength [$net getITerms]] pins left on [$net getName]"
  lappend new_cells $buffer
  foreach buffer_iterm [$buffer getITerms] {
    set buffer_net [$buffer_iterm getNet]
    if {$buffer_net ne "NULL" && [$buffer_net getSigType] ni {POWER GROUND}} {
      lappend changed_nets $buffer_net
    }
  }
  incr index
}

# Legalize the new cells alone, with every other cell held in place
set held {}
set new_names [lmap inst $new_cells {$inst getName}]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $new_names} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
  puts "eco: [$inst getName] placed at [$inst getLocation]"
}

step "routing"
foreach net [lsort -unique $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $build_dir/5_4_load_congestion.rpt
if {$level eq "parser_lane" && [env_or ROUTE_END_ITERATION ""] eq ""} {
  set ::env(ROUTE_END_ITERATION) 24
}
route_details 5_4_load_drc.rpt
global_connect
check_placement -verbose
report_flavours
save_stage $output
step "done"
