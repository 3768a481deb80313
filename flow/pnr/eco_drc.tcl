# Routing repair of the nets that the router left in violation

source [file dirname [info script]]/common.tcl

# The detailed router can stop with violations that no further iteration
# clears: the clean run's top ended its second ECO pass with 17 (M3 spacing
# and end-of-line keep-outs to VSS) on six scan enable nets of the payload
# slices, unchanged from the 41st to the 64th iteration. This stage removes
# the wires of the nets in the violations and routes them again, so that the
# router starts them afresh. A level whose database holds no violation
# passes it on unchanged.
set input 5_4_load
set output 5_5_drc.odb

step "load $input"
read_db $build_dir/$input.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Violations that the database holds from its last detailed route
proc violation_boxes {block} {
  set boxes {}
  set category [$block findMarkerCategory DRC]
  if {$category eq "NULL" || $category eq ""} {
    return $boxes
  }
  foreach kind [$category getMarkerCategories] {
    foreach marker [$kind getMarkers] {
      set box [$marker getBBox]
      lappend boxes [list [[$marker getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Nets of the router's report whose violations are exactly those of the
# database; a report of another route is refused
proc report_nets {report boxes dbu} {
  set text [read [set handle [open $report]]]
  close $handle
  set entries [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text]
  set found {}
  set nets {}
  foreach {-> sources x0 y0 x1 y1 layer} $entries {
    lappend found [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
    foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
      if {$name ni {VDD VSS}} {
        lappend nets $name
      }
    }
  }
  if {[lsort $found] ne [lsort $boxes]} {
    return -code error "[llength $found] violations in $report, [llength $boxes] in the database"
  }
  return [lsort -unique $nets]
}

set boxes [violation_boxes $block]
puts "drc: [llength $boxes] violations in $input"
if {[llength $boxes] == 0} {
  step "no violation"
  file copy -force $build_dir/$input.odb $build_dir/$output
  file mtime $build_dir/$output [clock seconds]
  step "done"
  exit
}

# The report of the route that the database last ran
set net_names ""
foreach report {5_4_load_drc.rpt 5_3_eco_drc.rpt 5_2_route_drc.rpt} {
  if {[file exists $build_dir/$report] && ![catch {report_nets $build_dir/$report $boxes $dbu} names]} {
    set net_names $names
    puts "drc: $report lists the violations, on nets [join $net_names {, }]"
    break
  }
}
if {$net_names eq ""} {
  error "drc: no router report matches the database's [llength $boxes] violations"
}

step "route [llength $net_names] nets again"
# The timing ECO's layer margins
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
if {$level eq "parser_lane" && [env_or ROUTE_END_ITERATION ""] eq ""} {
  set ::env(ROUTE_END_ITERATION) 24
}
global_route -start_incremental
foreach name $net_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "drc: net $name not in the database"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $build_dir/5_5_drc_congestion.rpt
route_details 5_5_drc_drc.rpt
global_connect
puts "drc: [llength [violation_boxes $block]] violations left"
save_stage $output
step "done"
