# Timing ECO on the routed database, with extracted wires
#
# Repairs setup and hold on the kit's extraction of the routed wires, legalizes
# only the new and resized cells, removes the wires of every net whose pins
# changed or moved, and routes those nets again. Writes 5_3_eco.odb, or a copy of
# the routed database where nothing misses.

source [file dirname [info script]]/common.tcl

# Extract in a session of its own: extraction drops the router's patches from the
# database in memory, and a stage saved after it lost every min-area patch
step "extraction"
exec env STAGE=5_2_route openroad -no_init -no_splash -exit -threads $::env(THREADS) \
  $flow_dir/extract.tcl > $build_dir/5_2_route_extract.log 2>@1

step "load the routed stage at both corners"
set ::clock_tree_built 1
load_stage_corners 5_2_route.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_repair_cells
# One read per corner: read once, the fast corner's hold was 6 ps off sign-off's
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/5_2_route.spef
}
report_corner_slack

# Hold inside a block read 4 to 6 ps worse in flat timing of a hierarchy than alone
set hold_margin [env_or ECO_HOLD_MARGIN 8]
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
puts [format "routed: worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [expr {1e12 * $setup_slack}] [expr {1e12 * $hold_slack}]]
# Repair only a real miss. On the routed queue (hold +0.6 ps) a repair to the
# margin added 10 hold buffers, and the router then stopped on 3,640 nets whose
# pins its guides did not reach, and crashed.
if {[env_or ECO_SKIP 0]} {
  step "repair skipped (ECO_SKIP)"
  file copy -force $build_dir/5_2_route.odb $build_dir/5_3_eco.odb
  step "done"
  exit
}
if {$setup_slack >= 0 && $hold_slack >= 0} {
  step "nothing to repair"
  file copy -force $build_dir/5_2_route.odb $build_dir/5_3_eco.odb
  step "done"
  exit
}

# Swap the cells that drive the worst setup paths to SLVT. The flavours share
# one layout, so no wire changes. Hold buffers keep their flavour.
proc swap_to_slvt {rounds} {
  set block [ord::get_db_block]
  set total 0
  for {set round 0} {$round < $rounds && [sta::worst_slack_cmd max] < 0} {incr round} {
    set swapped 0
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match hold* [$inst getName]]} {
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
    }
    puts [format "threshold swap round %d: %d cells to SLVT, worst setup slack %.1f ps" $round $swapped \
      [expr {1e12 * [sta::worst_slack_cmd max]}]]
    incr total $swapped
    if {$swapped == 0} {
      break
    }
  }
  return $total
}

# Try threshold swaps first, which need no routing
step "threshold swaps"
if {$setup_slack < 0} {
  swap_to_slvt [env_or ECO_SWAP_ROUNDS 10]
}
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
puts [format "after swaps: worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [expr {1e12 * $setup_slack}] [expr {1e12 * $hold_slack}]]
report_corner_slack

# The repair below stops with RSZ-0074 on a loaded routed database (the
# resizer finds no global route for its nets), so it runs only on request
if {($setup_slack >= 0 && $hold_slack >= 0) || [env_or ECO_SWAPS_ONLY 1]} {
  report_flavours
  save_stage 5_3_eco.odb
  step "done"
  exit
}

# Each cell's master, place and nets before the repair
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

set before [cell_snapshot $block]

# Hold the placed cells where they are, so that only new and resized cells move
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Pin swaps, cloning and buffer removal change connections without a new or
# resized cell, which the reroute below would not see, so they are left out
step "repair"
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
global_route -start_incremental
if {$setup_slack < 0} {
  repair_timing -setup -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
}
unset_case_analysis [get_ports scan_enable]
unset_dont_use [get_lib_cells {HB*_ASAP7*}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 100 \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
set_case_analysis 0 [get_ports scan_enable]
set_repair_cells

# Unlock the new and resized cells, so that legalization may move them
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [footprint [lindex [dict get $before $name] 0]] ne [footprint [[$inst getMaster] getName]]} {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Nets to route again: those of new, resized or moved cells, those that changed
# pins, those of removed cells, and any without wires
set reroute [dict create]
set counts [dict create new 0 resized 0 moved 0 reconnected 0 removed 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  if {![dict exists $before $name]} {
    set kind new
  } else {
    lassign [dict get $before $name] master place net_names
    if {[footprint $master] ne [footprint [[$inst getMaster] getName]]} {
      set kind resized
    } elseif {$place ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      set kind moved
    } elseif {$net_names ne [lmap net $nets {$net getName}]} {
      set kind reconnected
    } else {
      continue
    }
  }
  dict incr counts $kind
  foreach net $nets {
    dict set reroute [$net getName] $net
  }
}
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL"} {
    dict incr counts removed
    foreach net_name [lindex $entry 2] {
      set net [$block findNet $net_name]
      if {$net ne "NULL"} {
        dict set reroute $net_name $net
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL" \
      && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    dict set reroute [$net getName] $net
  }
}
puts "eco: [join [lmap {kind count} $counts {format "%d %s" $count $kind}] {, }], [dict size $reroute] nets to route again"
dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $build_dir/5_3_eco_congestion.rpt
global_connect
check_placement -verbose
report_corner_slack

step "detailed routing of the changed nets"
route_details 5_3_eco_drc.rpt
save_stage 5_3_eco.odb
step "done"
