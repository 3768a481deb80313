# Flat-timing ECO of the top on the routed database
#
# The top is repaired against the partitions' timing views, and two things
# differ in flat timing. The port budgets count from the mean clock arrival
# over every register of the block, the partitions' included, which lies
# later than the top's own registers' mean, so the top's port paths lose
# setup. Hold into a partition's input reads a few ps worse than against its
# view. This stage times the routed top flat with the routed partitions, puts
# a buffer on the worst wire of each setup path and a delay cell on the top's
# last net of each hold path under the margins, and routes those nets again.

source [file dirname [info script]]/common.tcl

set input 5_4_0_load
set output 5_4_load.odb
set work $build_dir/flat_eco
set setup_margin [env_or FLAT_SETUP_MARGIN_PS 5]
set hold_margin [env_or FLAT_HOLD_MARGIN_PS 5]
set sta_binary [env_or STA sta]
file mkdir $work

# Keep the load ECO's database under a name of its own
file rename -force $build_dir/5_4_load.odb $build_dir/$input.odb

# Write one level's netlist and link its SPEF where the flat reading expects them
proc stage_level {level odb spef} {
  file mkdir $::work/$level/layout $::work/$level/parasitics
  exec env ODB=$odb NETLIST=$::work/$level/layout/final.v openroad -no_init -no_splash -exit \
    $::flow_dir/flat_netlist.tcl > $::work/$level/netlist.log 2>@1
  foreach corner {SS FF} {
    file delete $::work/$level/parasitics/$corner.spef
    file link -symbolic $::work/$level/parasitics/$corner.spef $spef
  }
}

# Time the hierarchy flat at one corner and read the listed paths
proc flat_paths {round corner margin {through ""}} {
  set folder $::work/$round/$corner
  file mkdir $folder
  exec env LANE_OUT=$::work/parser_lane QUEUE_OUT=$::work/record_queue TOP_OUT=$::work/record_parser \
    CORNER=$corner REPORT_DIR=$folder MARGIN_PS=$margin THROUGH_LIST=$through THREADS=[expr {min($::env(THREADS), 4)}] \
    $::sta_binary -no_init -no_splash -exit $::flow_dir/flat_paths.tcl > $folder.log 2>@1
  set handle [open $folder.log]
  set text [read $handle]
  close $handle
  if {![regexp -line "^flat_paths $corner: done$" $text]} {
    error "flat timing at $corner did not finish, see $folder.log"
  }
  regexp -line "^flat_paths $corner: (.*worst.*)$" $text -> summary
  puts "flat_eco: $round $corner, $summary"
  set handle [open $folder/paths.txt]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  return [lsearch -all -inline -not $lines {}]
}

# Time the load ECO's top flat with the routed partitions
step "netlists and parasitics"
exec env STAGE=$input openroad -no_init -no_splash -exit -threads $::env(THREADS) \
  $flow_dir/extract.tcl > $build_dir/${input}_extract.log 2>@1
foreach partition $partitions {
  stage_level $partition $build_dir/../$partition/6_final.odb $build_dir/../$partition/6_final.spef
}
stage_level $level $build_dir/$input.odb $build_dir/$input.spef

step "flat timing before the ECO"
set hold_paths [flat_paths before FF $hold_margin]
set through $work/before/through.txt
set handle [open $through w]
foreach line $hold_paths {
  if {[lindex $line 0] eq "hold"} {
    lassign $line kind slack first second leaf
    puts $handle [expr {$leaf eq "-" ? $second : $leaf}]
  }
}
close $handle
set setup_lines [flat_paths before SS $setup_margin $through]

# Setup slack through each pin that a delay cell would slow
set through_slack {}
foreach line $setup_lines {
  if {[lindex $line 0] eq "through"} {
    dict set through_slack [lindex $line 1] [lindex $line 2]
  }
}

# Read the top with its own SS timing for pin lookups
step "load $input"
load_stage $input.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc db_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1 || [get_full_name $pin] ne $name} {
    error "flat_eco: pin $name not found in the top"
  }
  return [sta::sta_to_db_pin $pin]
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# The top's pin of a partition on the net of a top driver
proc partition_load {driver partition} {
  set found {}
  foreach iterm [[[db_pin $driver] getNet] getITerms] {
    if {[[$iterm getInst] getName] eq $partition} {
      lappend found "$partition/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $found] != 1} {
    error "flat_eco: $driver drives [llength $found] pins of $partition"
  }
  return [lindex $found 0]
}

remove_fillers
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.05
set_global_routing_layer_adjustment M2 0.8
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.0
global_route -start_incremental

set new_cells {}
set changed_nets {}
set fixed {}
set left 0

# Insert one cell before a load pin, and keep its nets for routing
proc insert_before {cell load where name} {
  set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $load] -location $where \
    -buffer_name $name -net_name ${name}_net]
  if {![string match *dbInst* $buffer]} {
    set buffer [sta::sta_to_db_inst $buffer]
  }
  if {$buffer eq "NULL" || $buffer eq ""} {
    error "flat_eco: insert_buffer made no cell before $load"
  }
  lappend ::new_cells $buffer
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend ::changed_nets $net
    }
  }
  return $buffer
}

# Buffer the longest wire of each setup path halfway along it
set setup_cell [env_or FLAT_SETUP_CELL BUFx4_ASAP7_75t_SL]
set index 0
foreach line $setup_lines {
  lassign $line kind slack driver load wire
  if {$kind eq "none"} {
    puts "flat_eco: setup $slack ps at $driver has no net of the top on it"
    incr left
    continue
  }
  if {$kind ne "setup" || $load in $fixed} {
    continue
  }
  lassign [location [[db_pin $driver] getInst]] x1 y1
  lassign [location [[db_pin $load] getInst]] x2 y2
  set buffer [insert_before $setup_cell $load [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] flat_setup_$index]
  puts "flat_eco: setup $slack ps, [$buffer getName] ($setup_cell) halfway from $driver to $load, wire $wire ps"
  lappend fixed $load
  incr index
}

# Delay the top's last net of each hold path at its driver
set hold_cell [env_or FLAT_HOLD_CELL HB1xp67_ASAP7_75t_R]
set setup_floor [env_or FLAT_HOLD_SETUP_FLOOR_PS 60]
set index 0
foreach line $hold_paths {
  lassign $line kind slack first second leaf
  if {$kind eq "none"} {
    puts "flat_eco: hold $slack ps at $first has no net of the top on it"
    incr left
    continue
  }
  set checked [expr {$leaf eq "-" ? $second : $leaf}]
  if {![dict exists $through_slack $checked] || [dict get $through_slack $checked] eq "unconstrained"} {
    error "flat_eco: no setup slack read through $checked"
  }
  set setup_slack [dict get $through_slack $checked]
  if {$setup_slack < $setup_floor} {
    puts "flat_eco: hold $slack ps into $checked left, setup slack through it only $setup_slack ps"
    incr left
    continue
  }
  if {$leaf ne "-" && [string first / $second] < 0} {
    set load [partition_load $first $second]
    set where [location [[db_pin $first] getInst]]
  } else {
    set load $second
    set where [location [[db_pin $load] getInst]]
  }
  if {$load in $fixed} {
    continue
  }
  set buffer [insert_before $hold_cell $load $where flat_hold_$index]
  puts "flat_eco: hold $slack ps, [$buffer getName] ($hold_cell) before $load, setup slack through it $setup_slack ps"
  lappend fixed $load
  incr index
}

if {[llength $new_cells] == 0} {
  step "no path under the margins"
  file copy -force $build_dir/$input.odb $build_dir/$output
  file mtime $build_dir/$output [clock seconds]
  step "done"
  exit
}

# Legalize the new cells with every other cell held in place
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
  puts "flat_eco: [$inst getName] placed at [location $inst]"
}

step "routing [llength [lsort -unique $changed_nets]] nets"
foreach net [lsort -unique $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $build_dir/5_4_flat_congestion.rpt
route_details 5_4_flat_drc.rpt
global_connect
check_placement -verbose
save_stage $output

# Time the changed top flat again
step "flat timing after the ECO"
exec env STAGE=[file rootname $output] openroad -no_init -no_splash -exit -threads $::env(THREADS) \
  $flow_dir/extract.tcl > $build_dir/5_4_load_extract.log 2>@1
stage_level $level $build_dir/$output $build_dir/[file rootname $output].spef
flat_paths after FF $hold_margin
flat_paths after SS $setup_margin
puts "flat_eco: [llength $new_cells] cells added, $left paths left without a fix"
step "done"
