# Clock tree stage

source [file dirname [info script]]/common.tcl

step "load the placement at both corners"
load_stage_corners 4_place.odb
set block [ord::get_db_block]
set_repair_cells

# Estimate clock wires on M5, where the tree is routed. The platform's clock
# figure assumes thin layers and more than doubles the estimated insertion delay.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off their nets before the tree is built. The tree
# builder would otherwise give the SRAMs a macro tree of their own, clocked well
# ahead of the flops.
set sram_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match fakeram* [$master getName]]} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $sram_clocks] SRAM clock pins held back"

step "clock tree synthesis"
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -balance_levels
repair_clock_nets

# Time the tree from here on, with port budgets from the registers' mean clock arrival
set ::clock_tree_built 1
read_constraints [env_or SDC_FUNC $root_dir/flow/constraints/${level}_func.sdc]
set_propagated_clock [all_clocks]

# Clock each SRAM through a chain of buffers of its own, from the ungated net of
# the tree whose driver is nearest to it. The chain runs straight from that
# driver to the SRAM pin, and gets buffers until the SRAM's clock arrives at its
# target, a little ahead of the registers' median. Tapping a register's leaf net
# instead stretched that net by up to 150 um, which gave a register on it a clock
# slew of 90 ps; the registers' own leaves are mostly behind clock gates, and an
# SRAM's clock must not be gated.
proc pin_arrival {pin} {
  if {$pin eq ""} {
    return 0.0
  }
  sta::worst_slack_cmd max
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] end] rise max]
  if {$path eq "NULL"} {
    return 0.0
  }
  return [expr {1e12 * [$path arrival]}]
}

proc clock_arrival {iterm} {
  sta::worst_slack_cmd max
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr {1e12 * [$path arrival]}]
}

# Nets reachable from the root through buffers alone, each with its driver's place
proc ungated_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set place ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set place [list $x $y [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^BUFx} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$place eq ""} {
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        set place [list $x $y ""]
      }
    }
    if {$place ne ""} {
      lappend nets [list $net {*}$place]
    }
  }
  return $nets
}

estimate_parasitics -placement
sta::worst_slack_cmd max
set arrivals {}
foreach pin [sta::all_registers -clock_pins] {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path ne "NULL"} {
    lappend arrivals [expr {1e12 * [$path arrival]}]
  }
}
set arrivals [lsort -real $arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
puts [format "clock tree: register arrival median %.1f ps, range %.1f to %.1f ps" $median \
  [lindex $arrivals 0] [lindex $arrivals end]]

# Clock the SRAMs a little ahead of the registers. Each SRAM input needs 50 ps of
# hold, and the queue's first tree took 7,290 hold buffers with the SRAMs on time.
set sram_lead [env_or SRAM_CLOCK_LEAD 30]
set target [expr {$median - $sram_lead}]
set max_chain 16
set chain_spacing 40.0
set chain_delay 50.0
set db [ord::get_db]
set final_master [$db findMaster BUFx8_ASAP7_75t_L]
set chain_master [$db findMaster BUFx4_ASAP7_75t_L]
set taps [dict create]
set sram_index 0
foreach entry $sram_clocks {
  lassign $entry iterm root
  if {![dict exists $taps [$root getName]]} {
    dict set taps [$root getName] [ungated_nets $root]
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  # The nearest net that leaves time for a chain with a buffer every
  # chain_spacing, at about chain_delay a buffer; else the earliest
  set tap ""
  set earliest ""
  foreach candidate [dict get $taps [$root getName]] {
    lassign $candidate net x y pin
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set buffers [expr {max(0, int(ceil([ord::dbu_to_microns $distance] / $chain_spacing)) - 1)}]
    set arrival [pin_arrival $pin]
    if {$earliest eq "" || $arrival < $earliest_arrival} {
      set earliest $candidate
      set earliest_arrival $arrival
      set earliest_distance $distance
    }
    if {$arrival + ($buffers + 1) * $chain_delay <= $target && ($tap eq "" || $distance < $tap_distance)} {
      set tap $candidate
      set tap_distance $distance
    }
  }
  if {$tap eq ""} {
    set tap $earliest
    set tap_distance $earliest_distance
  }
  set min_chain [expr {max(0, int(ceil([ord::dbu_to_microns $tap_distance] / $chain_spacing)) - 1)}]
  lassign $tap tap_net tap_x tap_y

  # The last buffer stands at the pin, the chain's others evenly between
  set name clk_sram_$sram_index
  set final [odb::dbInst_create $block $final_master ${name}_buf]
  set final_net [odb::dbNet_create $block ${name}_net]
  $final_net setSigType CLOCK
  $final setLocation $pin_x $pin_y
  $final setPlacementStatus PLACED
  [$final findITerm Y] connect $final_net
  $iterm connect $final_net
  [$final findITerm A] connect $tap_net
  estimate_parasitics -placement
  set chain {}
  set best_length 0
  set best_error [expr {abs([clock_arrival $iterm] - $target)}]
  while {[llength $chain] < $max_chain && ([llength $chain] < $min_chain || [clock_arrival $iterm] < $target)} {
    set index [llength $chain]
    set buffer [odb::dbInst_create $block $chain_master ${name}_delay_$index]
    set net [odb::dbNet_create $block ${name}_delay_net_$index]
    $net setSigType CLOCK
    $buffer setPlacementStatus PLACED
    # Put the new buffer in ahead of the last one
    set input [$final findITerm A]
    set previous [$input getNet]
    $input disconnect
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    $input connect $net
    lappend chain $buffer
    set count [llength $chain]
    for {set i 0} {$i < $count} {incr i} {
      set share [expr {double($i) / $count}]
      [lindex $chain $i] setLocation [expr {round($tap_x + ($pin_x - $tap_x) * $share)}] \
        [expr {round($tap_y + ($pin_y - $tap_y) * $share)}]
    }
    estimate_parasitics -placement
    set error [expr {abs([clock_arrival $iterm] - $target)}]
    if {[llength $chain] <= $min_chain || $error < $best_error} {
      set best_error $error
      set best_length $count
    }
  }
  # Take the last buffer off where the chain one shorter came closer
  if {[llength $chain] > $best_length} {
    set last [lindex $chain end]
    set into [[$last findITerm A] getNet]
    set out [[$last findITerm Y] getNet]
    [$final findITerm A] disconnect
    [$last findITerm A] disconnect
    [$last findITerm Y] disconnect
    odb::dbInst_destroy $last
    odb::dbNet_destroy $out
    [$final findITerm A] connect $into
    set chain [lrange $chain 0 end-1]
    set count [llength $chain]
    for {set i 0} {$i < $count} {incr i} {
      set share [expr {double($i) / $count}]
      [lindex $chain $i] setLocation [expr {round($tap_x + ($pin_x - $tap_x) * $share)}] \
        [expr {round($tap_y + ($pin_y - $tap_y) * $share)}]
    }
  }
  estimate_parasitics -placement
  puts [format "clock tree: %s/clk from %s, %.1f um away, %d delay buffers, %.1f ps against %.1f" \
    [[$iterm getInst] getName] [$tap_net getName] [ord::dbu_to_microns $tap_distance] [llength $chain] \
    [clock_arrival $iterm] $target]
  incr sram_index
}
detailed_placement
estimate_parasitics -placement
foreach entry $sram_clocks {
  lassign $entry iterm root
  puts [format "clock tree: %s/clk at %.1f ps after legalization" [[$iterm getInst] getName] [clock_arrival $iterm]]
}

step "clock tree reports"
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1 > $build_dir/5_cts_latency.rpt
report_corner_slack
save_stage 5_cts_tree.odb
if {[env_or STOP_AFTER_TREE 0]} {
  exit
}

step "setup repair"
repair_timing -setup -skip_last_gasp
detailed_placement
estimate_parasitics -placement

# A 20 ps margin here took the queue 9,900 hold buffers against 7,092 at 10 ps.
# The routing stage and the ECO on extracted wires close the rest.
step "hold repair"
repair_hold [env_or HOLD_MARGIN 10]
detailed_placement
estimate_parasitics -placement

step "checks"
global_connect
check_placement -verbose
check_macros
check_supply 5_cts

step "reports"
report_corner_slack
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build_dir/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build_dir/5_cts_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_flavours
save_stage 5_cts.odb
step "done"
