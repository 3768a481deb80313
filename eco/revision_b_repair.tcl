# Revision B repair on extracted wires

source [file dirname [file normalize [info script]]]/../flow/pnr/common.tcl
set base_dir [file normalize $::env(BASE_DIR)]
set revision_netlist [file normalize $::env(REVISION_NETLIST)]

# Keep the stage's routed lane, so that the repair can run again from it
foreach suffix {odb spef} {
  if {![file exists $build_dir/6_route_only.$suffix]} {
    file copy $build_dir/6_final.$suffix $build_dir/6_route_only.$suffix
  }
}

step "load the routed lane with its extracted wires"
read_db $build_dir/6_route_only.odb
set block [ord::get_db_block]
define_corners SS FF
read_corner_libraries SS SS
read_corner_libraries FF FF
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints [env_or SDC_FUNC $root_dir/flow/constraints/${level}_func.sdc]
set_propagated_clock [all_clocks]
set_repair_cells
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/6_route_only.spef
}

proc report_timing_line {label} {
  set line [format "%s: %d slew and %d capacitance misses" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  foreach corner {SS FF} {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] 0]
      append line [format ", %s %s %.1f ps" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
        [get_property $path slack]]
    }
  }
  puts $line
}
report_timing_line "routed"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build_dir/repair_routed_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build_dir/repair_routed_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $build_dir/repair_routed_electrical.rpt

# A master with its threshold flavour taken off
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} name
  return $name
}

# A cell with a pin on a clock net
proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Swap to SLVT the cells that drive the worst setup paths, and the drivers
# of nets over the slew limit. The flavours share one layout, so no wire
# changes. Clock drivers, clock gates and hold buffers keep their flavour,
# so that the frozen tree keeps its delays.
proc swap_to_slvt {instances} {
  set swapped 0
  foreach inst $instances {
    if {[string match hold* [$inst getName]] || [regexp {^(HB|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    set drives_clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set drives_clock 1
      }
    }
    if {$drives_clock} {
      continue
    }
    if {[regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base]} {
      set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
      if {$faster ne "NULL"} {
        $inst swapMaster $faster
        incr swapped
      }
    }
  }
  return $swapped
}

proc setup_drivers {} {
  set drivers [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && $iterm ne ""} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  return [dict values $drivers]
}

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
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        dict set drivers [[$candidate getInst] getName] [$candidate getInst]
      }
    }
  }
  return [dict values $drivers]
}

proc swap_setup_rounds {} {
  for {set round 0} {$round < 10 && [sta::worst_slack_cmd max] < 0} {incr round} {
    set count [swap_to_slvt [setup_drivers]]
    puts [format "swap round %d: %d cells to SLVT, worst setup slack %.1f ps" $round $count \
      [expr {1e12 * [sta::worst_slack_cmd max]}]]
    if {$count == 0} {
      break
    }
  }
}

step "threshold swaps"
swap_setup_rounds
for {set round 0} {$round < 5 && [sta::max_slew_violation_count] > 0} {incr round} {
  set count [swap_to_slvt [slew_drivers]]
  puts "slew swap round $round: $count drivers to SLVT, [sta::max_slew_violation_count] slew misses"
  if {$count == 0} {
    break
  }
}
report_timing_line "swapped"

# Signal net of each pin of a cell
proc pin_nets {inst} {
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $nets
}

# Each cell's master, place and pin nets
proc cell_snapshot {block} {
  set snapshot [dict create]
  foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] \
      [list {*}[$inst getLocation] [$inst getOrient]] [pin_nets $inst]]
  }
  return $snapshot
}

# Return each base cell, and each cell on a clock net, to the footprint it
# had before the repair, in the flavour that the repair chose. A resized cell
# has other pin shapes and needs every net on it routed again, which in the
# first routed attempt took one clock leaf from 47 to 229 um.
proc return_footprints {block before base_cells} {
  set returned 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || (![dict exists $base_cells $name] && ![on_clock_net $inst])} {
      continue
    }
    set original [lindex [dict get $before $name] 0]
    set master [[$inst getMaster] getName]
    if {[footprint $original] eq [footprint $master] || ![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
      continue
    }
    set kept [[ord::get_db] findMaster [footprint $original]_ASAP7_75t_$flavour]
    if {$kept eq "NULL"} {
      set kept [[ord::get_db] findMaster $original]
    }
    $inst swapMaster $kept
    incr returned
  }
  return $returned
}

# Mark a net for new wires, with the first reason found
proc mark_net {block name reason} {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![dict exists $::reroute $name]} {
    dict set ::reroute $name [list $net $reason]
  }
}

# Buffer and size where swaps were not enough, then route the changes
set hold_margin [env_or ECO_HOLD_MARGIN 8]
set setup_margin [env_or ECO_SETUP_MARGIN 10]
set rerouted 0
set rerouted_clock 0
set returned 0
set counts [dict create new 0 resized 0 moved 0 reconnected 0 removed 0]
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 1e-12 * $hold_margin
    || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  step "repair with incremental routing"
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
  set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.15
  set_global_routing_layer_adjustment M2 0.3
  set_global_routing_layer_adjustment M3 0.2
  remove_fillers
  set before [cell_snapshot $block]
  global_route -start_incremental

  # Nets over the slew limit on the extracted wires, read before the
  # estimates take over
  set slew_nets {}
  foreach inst [slew_drivers] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK"} {
        lappend slew_nets [$iterm getNet]
      }
    }
  }

  # The resizer takes the lane for estimated, so that the nets it changes
  # are estimated from their placement and the others keep their extracted
  # wires
  est::set_parasitics_src placement
  rename design_is_routed design_is_routed_by_wires
  proc design_is_routed {args} {
    return 0
  }

  # Repair the nets over the slew limit alone, with a margin wide enough
  # that their estimates count, as the base's timing ECO does
  if {[llength $slew_nets] > 0} {
    set free [dict create]
    foreach net $slew_nets {
      dict set free [$net getName] 1
    }
    set held {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && ![dict exists $free [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
    puts "eco: [llength $slew_nets] nets over the slew limit on extracted wires"
    set_max_fanout 16 [current_design]
    repair_design -slew_margin 40 -cap_margin 20
    set_max_fanout 10000 [current_design]
    foreach net $held {
      $net setDoNotTouch 0
    }
  }
  if {[sta::worst_slack_cmd max] < 1e-12 * $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_pin_swap -skip_gate_cloning \
      -skip_buffer_removal
  }

  # Cells of the base lane, read from its own database. The resizer is not
  # kept off them by dont_touch, because it then stops with RSZ-3006 where
  # it buffers a net in front of one of them.
  set base_db [odb::dbDatabase_create]
  odb::read_db $base_db $base_dir/6_final.odb
  set base_cells [dict create]
  foreach inst [[[$base_db getChip] getBlock] getInsts] {
    dict set base_cells [$inst getName] 1
  }
  odb::dbDatabase_destroy $base_db
  puts "eco: [dict size $base_cells] cells of the base lane keep their footprint"

  # Base cells back to their footprint, then swaps on the paths that fail again
  set returned [return_footprints $block $before $base_cells]
  puts "eco: $returned cells returned to their footprint"
  report_timing_line "sizes returned"
  swap_setup_rounds

  # Repair hold after the swaps, which speed up short paths too
  repair_hold $hold_margin
  set count [return_footprints $block $before $base_cells]
  puts "eco: $count cells returned to their footprint after the hold repair"
  incr returned $count
  rename design_is_routed {}
  rename design_is_routed_by_wires design_is_routed
  report_timing_line "repaired on estimates"

  # Nets whose pins changed: a pin added or removed, or its cell new, sized
  # or moved. A swap between threshold flavours keeps the layout and needs
  # no new wires.
  set reroute [dict create]
  set instances {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      dict incr counts new
      lappend instances [list $inst new]
      continue
    }
    lassign [dict get $before $name] master place pins
    if {[footprint $master] ne [footprint [[$inst getMaster] getName]]} {
      dict incr counts resized
      lappend instances [list $inst resized]
      continue
    }
    set now [pin_nets $inst]
    set reconnected 0
    foreach pin [lsort -unique [concat [dict keys $pins] [dict keys $now]]] {
      set old [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}]
      set new [expr {[dict exists $now $pin] ? [dict get $now $pin] : ""}]
      if {$old ne $new} {
        mark_net $block $old reconnected
        mark_net $block $new reconnected
        set reconnected 1
      }
    }
    if {$reconnected} {
      dict incr counts reconnected
    }
  }
  dict for {name entry} $before {
    if {[$block findInst $name] eq "NULL"} {
      dict incr counts removed
      dict for {pin net_name} [lindex $entry 2] {
        mark_net $block $net_name removed
      }
    }
  }

  # Legalize the changed cells with every other cell held in place
  set changed [dict create]
  foreach entry $instances {
    dict set changed [[lindex $entry 0] getName] 1
  }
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
  dict for {name entry} $before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![dict exists $changed $name] \
        && [list {*}[$inst getLocation] [$inst getOrient]] ne [lindex $entry 1]} {
      dict incr counts moved
      lappend instances [list $inst moved]
    }
  }
  puts "eco: [join [lmap {kind count} $counts {format "%d %s" $count $kind}] {, }] cells"
  foreach entry $instances {
    lassign $entry inst reason
    dict for {pin net_name} [pin_nets $inst] {
      mark_net $block $net_name $reason
    }
  }

  # Remove the wires of the changed nets and route them again, and write
  # them with their reasons
  set reasons [dict create]
  set handle [open $build_dir/repair_reroute.txt w]
  dict for {name entry} $reroute {
    lassign $entry net reason
    set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
    puts $handle "$name\t$reason\t$kind"
    dict incr reasons "$reason, $kind"
    if {$kind eq "clock"} {
      incr rerouted_clock
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  close $handle
  dict for {reason count} [lsort -stride 2 -index 0 $reasons] {
    puts "eco: $count nets to route again ($reason)"
  }
  set rerouted [dict size $reroute]
  puts "eco: $rerouted nets to route again, $rerouted_clock of them clock nets"
  global_route -end_incremental -congestion_report_file $build_dir/repair_congestion.rpt
  if {[env_or ROUTE_END_ITERATION ""] eq ""} {
    set ::env(ROUTE_END_ITERATION) 24
  }

  # The router can stop with DRT-1231 on a pin of a net that the repair left
  # alone, as it did once in the stage. Remove that net's wires too and
  # route again.
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -variable route_log [list route_details repair_drc.rpt]} message options]} {
      break
    }
    set blocked 0
    foreach {-> owner term} [regexp -all -inline {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $route_log] {
      if {$owner eq "PIN"} {
        set bterm [$block findBTerm $term]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
      } else {
        set inst [$block findInst $owner]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $term]}]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      }
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr blocked
      }
    }
    if {$blocked == 0 || $attempt == 3} {
      return -options $options $message
    }
    puts "eco: no access to the pins of $blocked nets, their wires removed, routing again"
  }
  set violations 0
  if {[file exists $build_dir/repair_drc.rpt]} {
    set violations [llength [regexp -all -inline -line {^violation type} [exec cat $build_dir/repair_drc.rpt]]]
  }
  puts "eco: $violations routing violations after the repair's route"

  step "fill"
  set fillers {}
  foreach vt $vt_suffixes {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fillers
}
global_connect
check_placement -verbose
report_flavours

step "write the final views"
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
puts "saved $build_dir/6_final.odb"
exec python3 $root_dir/eco/revision_b_splice.py --check $build_dir/6_final.v --revision $revision_netlist \
  --liberty $lib_dir --work $build_dir/final_check > $build_dir/final_check.log 2>@1
puts [exec grep "check:" $build_dir/final_check.log]

step "extraction"
exec env STAGE=6_final openroad -no_init -no_splash -exit -threads $::env(THREADS) \
  $flow_dir/extract.tcl > $build_dir/6_final_extract.log 2>@1

step "reports"
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_timing_line "final"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build_dir/6_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build_dir/6_final_hold.rpt
set handle [open $build_dir/revision_b_eco.rpt a]
puts $handle "\nRepair on extracted wires\n"
puts $handle [format "%-28s %6s" "Cells changed by the repair" [join [lmap {kind count} $counts {format "%d %s" $count $kind}] {, }]]
puts $handle [format "%-28s %6d" "Cells returned to footprint" $returned]
puts $handle [format "%-28s %6d  %d clock" "Nets routed again" $rerouted $rerouted_clock]
foreach corner {SS FF} {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] 0]
    puts $handle [format "%s %-6s worst slack %7.1f at %s" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
      [get_property $path slack] [get_property [get_property $path endpoint] full_name]]
  }
}
puts $handle [format "%d slew and %d capacitance misses" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count]]
close $handle
puts [exec cat $build_dir/revision_b_eco.rpt]
step "done"
