# Timing ECO on the routed database, with extracted wires

source [file dirname [info script]]/common.tcl

# The stage's first pass reads the routing stage's database. Where it routes
# every net again (ECO_ROUTE_ALL), a second pass (ECO_PASS=2) repairs that
# route in the same way on its own extracted wires, with the changed nets
# alone routed again.
set eco_pass [env_or ECO_PASS 1]
set eco_input [expr {$eco_pass == 1 ? "5_2_route" : "5_3_eco"}]

# Extract in a session of its own: extraction drops the router's patches from the
# database in memory, and a stage saved after it lost every min-area patch
step "extraction (pass $eco_pass)"
exec env STAGE=$eco_input openroad -no_init -no_splash -exit -threads $::env(THREADS) \
  $flow_dir/extract.tcl > $build_dir/${eco_input}_extract.log 2>@1

step "load $eco_input at both corners"
set ::clock_tree_built 1
load_stage_corners $eco_input.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_repair_cells
# One read per corner: read once, the fast corner's hold was 6 ps off sign-off's
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/$eco_input.spef
}
# Read the constraints again on the extracted wires, as the final stage reads
# them. The port budgets count from the register at the clock's mean arrival,
# which the SDC picks when it is read: picked on estimated wires, the top's
# ECO saw hold at apb_pready 8.0 ps above zero, and the final stage read
# -9.0 ps at FF against another reference register.
read_constraints [env_or SDC_FUNC $root_dir/flow/constraints/${level}_func.sdc]
set_propagated_clock [all_clocks]
report_corner_slack

# Re-fit the top's clock on the extracted wires of its first passes
array set clock_refit_passes {parser_lane 0 record_queue 0 record_parser 2}
set clock_plan {}
if {$eco_pass <= [env_or CLOCK_REFIT_PASSES $clock_refit_passes($level)]} {
  step "clock re-fit (pass $eco_pass)"
  source $flow_dir/clock_refit.tcl
  set clock_plan [clock_refit_plan]
}

# Hold inside a block read 4 to 6 ps worse in flat timing of a hierarchy than alone
set hold_margin [env_or ECO_HOLD_MARGIN 8]
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
puts [format "routed: worst setup slack %.1f ps, worst hold slack %.1f ps, %d slew and %d capacitance misses" \
  [expr {1e12 * $setup_slack}] [expr {1e12 * $hold_slack}] $slew_misses $capacitance_misses]
if {[env_or ECO_SKIP 0]} {
  step "repair skipped (ECO_SKIP)"
  if {$eco_input ne "5_3_eco"} {
    file copy -force $build_dir/$eco_input.odb $build_dir/5_3_eco.odb
  }
  file mtime $build_dir/5_3_eco.odb [clock seconds]
  step "done"
  exit
}

# Repair only a real miss. On the routed queue (hold +0.6 ps) a repair to the
# margin added 10 hold buffers, and the router then stopped on 3,640 nets whose
# pins its guides did not reach, and crashed.
if {$setup_slack >= 0 && $hold_slack >= 0 && $slew_misses == 0 && $capacitance_misses == 0
    && [llength $clock_plan] == 0} {
  step "nothing to repair"
  # Stamp the copy with the current time. The copy keeps its source's time in
  # whole seconds, which make can read as older than the source, and the stage
  # then ran again at every call.
  if {$eco_input ne "5_3_eco"} {
    file copy -force $build_dir/$eco_input.odb $build_dir/5_3_eco.odb
  }
  file mtime $build_dir/5_3_eco.odb [clock seconds]
  step "done"
  exit
}

source $flow_dir/swaps.tcl

# Drivers of the pins over the slew limit, from the checks' own report
proc slew_drivers {} {
  set drivers [dict create]
  foreach line [split [tee -quiet -variable text {report_check_types -max_slew -violators}; set text] "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set net [$iterm getNet]
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        dict set drivers [[$candidate getInst] getName] [$candidate getInst]
      }
    }
  }
  return [dict values $drivers]
}

# Swap the drivers of nets over the slew limit to SLVT, whose stronger
# output needs no new wires. A few routed nets read up to 8% over the limit
# where the global route's estimate had them 25% under it.
proc swap_slew_drivers {rounds} {
  set total 0
  for {set round 0} {$round < $rounds && [sta::max_slew_violation_count] > 0} {incr round} {
    set swapped 0
    foreach inst [slew_drivers] {
      if {[regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base]} {
        set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        if {$faster ne "NULL"} {
          $inst swapMaster $faster
          incr swapped
        }
      }
    }
    puts [format "slew swap round %d: %d drivers to SLVT, %d slew misses" $round $swapped \
      [sta::max_slew_violation_count]]
    incr total $swapped
    if {$swapped == 0} {
      break
    }
  }
  return $total
}

# Try threshold swaps first, which need no routing
# Clock gates whose enables miss setup, to SLVT. On the lane the last miss
# left after two passes was u_capture.u_gate_header.u_icg's enable, whose
# setup time at SS is 84.8 ps in RVT against about 60 ps in SLVT at the same
# slew; each pass's repair of its cone read 24 to 34 ps better on its
# estimates than on the rerouted wires. The swap moves the gate's own clock
# output a few ps earlier, so the stage makes it only from its third pass on
# or in its last, and the sign-off's clock checks judge it. On the lane the
# swap took that enable from -9.2 ps to above -4.0 ps, and the third pass's
# repair and route ended at -2.8 ps on it, behind new LVT cells of that
# repair, which the fourth pass's swaps take up.
proc swap_clock_gates {} {
  set swapped 0
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]
    if {$inst eq "NULL" || $inst eq ""} {
      continue
    }
    if {[regexp {^(ICGx[0-9]+)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base]} {
      set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
      if {$faster ne "NULL"} {
        puts "eco: clock gate [$inst getName] to ${base}_ASAP7_75t_SL"
        $inst swapMaster $faster
        incr swapped
      }
    }
  }
  return $swapped
}

step "threshold swaps"
if {$setup_slack < 0} {
  swap_to_slvt [env_or ECO_SWAP_ROUNDS 10]
}
array set eco_passes {parser_lane 4 record_queue 1 record_parser 3}
set last_pass [expr {$eco_pass >= [env_or ECO_PASSES $eco_passes($level)]}]
if {($last_pass || $eco_pass >= 3) && [sta::worst_slack_cmd max] < 0} {
  puts "eco: [swap_clock_gates] clock gates to SLVT"
  swap_to_slvt [env_or ECO_SWAP_ROUNDS 10]
}
if {[sta::max_slew_violation_count] > 0} {
  swap_slew_drivers [env_or ECO_SWAP_ROUNDS 10]
}
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set slew_misses [sta::max_slew_violation_count]
puts [format "after swaps: worst setup slack %.1f ps, worst hold slack %.1f ps, %d slew misses" \
  [expr {1e12 * $setup_slack}] [expr {1e12 * $hold_slack}] $slew_misses]
report_corner_slack

# Stop here where the swaps were enough. Otherwise size and buffer with
# incremental routing (ECO_SWAPS_ONLY=1 leaves that out). The same routing of
# changed nets took revision B's patch on the lane to 0 violations.
if {($setup_slack >= 0 && $hold_slack >= 0 && $slew_misses == 0 && $capacitance_misses == 0
    && [llength $clock_plan] == 0) || [env_or ECO_SWAPS_ONLY 0]} {
  report_flavours
  save_stage 5_3_eco.odb
  step "done"
  exit
}

# Each cell's master, place and nets
proc cell_snapshot {block} {
  set snapshot [dict create]
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] \
      [list {*}[$inst getLocation] [$inst getOrient]] $nets]
  }
  return $snapshot
}

# A master with its threshold flavour taken off: the flavours share one layout,
# so a swap between them needs no new wires
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} name
  return $name
}

# Signal nets of an instance
proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# Nets of the pins that the detailed router found no access point for (DRT-1231)
proc pins_without_access {log} {
  set block [ord::get_db_block]
  set nets {}
  foreach {-> pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
    set cut [string last / $pin]
    set owner [string range $pin 0 [expr {$cut - 1}]]
    set term [string range $pin [expr {$cut + 1}] end]
    if {$owner eq "PIN"} {
      set bterm [$block findBTerm $term]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    } else {
      set inst [$block findInst $owner]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $term]}]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Legalize the given cells with every other cell held in place, remove the wires
# of the given nets and of every net on those cells, and route them again. The
# caller has set the layers and their margins and started the incremental
# global route ahead of its edits. Returns the number of nets routed again.
proc route_changes {instances nets report} {
  set block [ord::get_db_block]
  set changed [dict create]
  foreach inst $instances {
    dict set changed [$inst getName] 1
  }

  # Legalize only the changed cells
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # Remove the wires of the changed nets, or with ECO_ROUTE_ALL of every net
  # but the clock tree's. On the sixth pass's lane, routing only the changed
  # nets stopped at 614 violations (an incremental global route) and at 1,356
  # (a full one), with no progress after the sixth iteration, in its densest
  # region (x 100 to 140 um, y 40 to 80 um), between nets that no edit touched
  # as well as new ones. That lane's routing stage, from the same guides and
  # without wires, ended with none.
  set reroute [dict create]
  foreach net $nets {
    dict set reroute [$net getName] $net
  }
  foreach inst $instances {
    foreach net [signal_nets $inst] {
      dict set reroute [$net getName] $net
    }
  }
  set all $::eco_route_all
  if {$all} {
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND CLOCK}} {
        dict set reroute [$net getName] $net
      }
    }
  }
  dict for {name net} $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $instances] cells legalized, [dict size $reroute] nets to route again"
  if {$all} {
    global_route -allow_congestion -congestion_report_file $::build_dir/5_3_eco_congestion.rpt
  } else {
    global_route -end_incremental -congestion_report_file $::build_dir/5_3_eco_congestion.rpt
  }

  # The router can stop with DRT-1231 (a pin without an access point) on a net
  # that no edit touched. Remove that net's wires too and route again.
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -variable log [list route_details $report]} message options]} {
      break
    }
    set blocked [pins_without_access $log]
    if {[llength $blocked] == 0 || $attempt == 3} {
      return -options $options $message
    }
    foreach net $blocked {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      dict set reroute [$net getName] $net
    }
    puts "eco: no access to the pins of [llength $blocked] nets, their wires removed, routing again"
  }
  global_connect
  return [dict size $reroute]
}

step "repair"
# Give the changed nets the global routing stage's layer margins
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
set before [cell_snapshot $block]
array set route_all {parser_lane 1 record_queue 0 record_parser 0}
set eco_route_all [expr {$eco_pass == 1 ? [env_or ECO_ROUTE_ALL $route_all($level)] : 0}]
if {!$eco_route_all} {
  global_route -start_incremental
}
if {[llength $clock_plan] > 0} {
  clock_refit_apply $clock_plan
}

# On extracted wires, take out the hold buffers on setup paths within the
# margin whose hold slack covers their delay and the margin. On the sixth pass's lane, a hold buffer from
# the tree stage's repair on placement estimates (HB4xp67, 107 ps at SS) stood
# between pay_ready and an ICG enable that missed setup by 10.7 ps, while the
# paths through it kept 53.3 ps of hold at FF. Paths report in ps.
proc remove_spare_hold_buffers {margin} {
  set candidates [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 10 -slack_max $margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[string match HB* [get_property $cell ref_name]]} {
        dict set candidates [get_full_name $cell] $cell
      }
    }
  }
  set removed {}
  dict for {name cell} $candidates {
    set output [get_pins -of_objects $cell -filter "direction==output"]
    set input [get_pins -of_objects $cell -filter "direction==input"]
    set hold_paths [find_timing_paths -path_delay min -through $output -group_path_count 1]
    if {[llength $hold_paths] == 0} {
      continue
    }
    set hold_path [lindex $hold_paths 0]
    set arrival_in ""
    set arrival_out ""
    foreach point [get_property $hold_path points] {
      set pin [get_property $point pin]
      if {$pin == $input} {
        set arrival_in [get_property $point arrival]
      } elseif {$pin == $output} {
        set arrival_out [get_property $point arrival]
      }
    }
    if {$arrival_in eq "" || $arrival_out eq ""} {
      continue
    }
    set left [expr {[get_property $hold_path slack] - ($arrival_out - $arrival_in)}]
    if {$left >= $margin} {
      lappend removed $name
      puts [format "eco: hold buffer %s removed, hold slack %.1f ps after it" $name $left]
    }
  }
  # Take each buffer out in the database: its loads move to its input net.
  # remove_buffers read a list of instances as one pattern, found none and
  # removed every buffer of the lane (12,660), and by name it left the buffer
  # in place after the threshold swaps.
  set block [ord::get_db_block]
  foreach name $removed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: hold buffer $name not found"
    }
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    if {$input_net eq "NULL" || $output_net eq "NULL" || [llength [$output_net getBTerms]] > 0} {
      error "eco: hold buffer $name has no input net or drives a port"
    }
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
  }
  return [llength $removed]
}

if {[sta::worst_slack_cmd max] < 1e-12 * ($hold_margin + 5)} {
  puts "eco: [remove_spare_hold_buffers [expr {$hold_margin + 5}]] hold buffers removed"
}
# The nets over the slew limit on extracted wires, read before the estimates
# take over
set slew_nets {}
foreach inst [slew_drivers] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend slew_nets [$iterm getNet]
    }
  }
}

# On a routed design repair_timing builds its buffer trees from the global
# route, which it reads back from the saved guides, and there a net's route
# reaches only some of its pins (RSZ-0074). Estimate the changed nets from
# Steiner trees instead, and keep the extracted wires of all others.
est::set_parasitics_src placement
rename design_is_routed design_is_routed_by_wires
proc design_is_routed {args} {
  return 0
}

# Repair the nets that are over the slew limit on extracted wires alone, with
# every other net held, a margin wide enough that their Steiner estimates
# count, and a fanout limit. On the sixth pass's lane these were a BUFx10
# with 79 loads in 14 x 15 um (349 ps routed) and nets of four loads over
# 40 to 60 um that repair_design read as under the limit; sizing their
# drivers up four steps left 50 of the 77 misses.
proc repair_slew_nets {nets} {
  set block [ord::get_db_block]
  set free [dict create]
  foreach net $nets {
    dict set free [$net getName] 1
  }
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![dict exists $free [$net getName]]
        && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  set_max_fanout 16 [current_design]
  repair_design -slew_margin 40 -cap_margin 20
  set_max_fanout 10000 [current_design]
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# Pin swaps, cloning and buffer removal change connections without a new or
# resized cell, so they are left out
set held_ports [get_ports -quiet {scan_enable test_mode}]
unset_case_analysis $held_ports
if {[llength $slew_nets] > 0} {
  puts "eco: [llength $slew_nets] nets over the slew limit on extracted wires"
  repair_slew_nets $slew_nets
}
repair_design
set_case_analysis 0 $held_ports
# Repair setup to a margin: on the sixth pass's lane the repair read +0.7 ps
# on its estimates and the final extraction -11.6 ps on the same ICG enable.
# A later pass reroutes only the nets that it changes, and there the second
# pass read +11.7 ps on its estimates and -12.9 ps extracted, on nets of
# resized buffers and a flop that took longer routes.
set setup_margin [env_or ECO_SETUP_MARGIN [expr {$eco_pass == 1 ? 12 : 25}]]
if {[sta::worst_slack_cmd max] < 1e-12 * $setup_margin} {
  repair_timing -setup -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
    -setup_margin $setup_margin
}
repair_hold $hold_margin
rename design_is_routed {}
rename design_is_routed_by_wires design_is_routed
puts [format "repaired: worst setup slack %.1f ps, worst hold slack %.1f ps, %d slew misses" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}] \
  [sta::max_slew_violation_count]]
report_corner_slack

# Changed cells and nets
set instances {}
set nets {}
set counts [dict create new 0 resized 0 moved 0 reconnected 0 removed 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    dict incr counts new
    lappend instances $inst
    continue
  }
  lassign [dict get $before $name] master place net_names
  set now_names [lmap net [signal_nets $inst] {$net getName}]
  if {[footprint $master] ne [footprint [[$inst getMaster] getName]]} {
    dict incr counts resized
    lappend instances $inst
  } elseif {$place ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    dict incr counts moved
    lappend instances $inst
  } elseif {$net_names ne $now_names} {
    dict incr counts reconnected
    foreach net_name [concat $net_names $now_names] {
      set net [$block findNet $net_name]
      if {$net ne "NULL"} {
        lappend nets $net
      }
    }
  }
}
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL"} {
    dict incr counts removed
    foreach net_name [lindex $entry 2] {
      set net [$block findNet $net_name]
      if {$net ne "NULL"} {
        lappend nets $net
      }
    }
  }
}
puts "eco: [join [lmap {kind count} $counts {format "%d %s" $count $kind}] {, }] cells"

step "routing"
# The lane's edge pins keep 17 violations that no iteration clears, so its
# routing stops where the routing stage's does
if {$level eq "parser_lane" && [env_or ROUTE_END_ITERATION ""] eq ""} {
  set ::env(ROUTE_END_ITERATION) 24
}
set rerouted [route_changes $instances $nets 5_3_eco_drc.rpt]
puts "eco: $rerouted nets routed again"
check_placement -verbose
report_flavours
save_stage 5_3_eco.odb

# Routing every net again moves timing as far as the routing stage did: the
# sixth pass's lane read +10.9 ps on the first pass's estimates and -68.5 ps
# after its route from scratch (0 violations), where a flop's output net and a
# buffer's had taken long detours. Later passes repair the route on its own
# extracted wires, each one stopping at once where nothing is left to repair.
# Name the next pass for make, which starts it once this session has ended.
# Started from here, the lane's second pass held a second copy of the
# database beside this session's, and the kernel killed it at 19.6 GB.
if {!$last_pass} {
  set handle [open $build_dir/5_3_eco.next w]
  puts $handle [expr {$eco_pass + 1}]
  close $handle
}
step "done"
