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

# Give each SRAM a clock buffer of its own beside its pin. A leaf net stretched to
# the SRAM instead had a wire delay of 270 ps.
proc is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]
}

proc register_clock_pins {root} {
  set pins {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        lappend pins $iterm
      } elseif {[regexp {^BUFx} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

# Nets from a leaf up to the root, through the tree's buffers
proc tree_ancestors {net root} {
  set nets [list $net]
  while {$net ne $root} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set input [[$iterm getInst] findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set next [$input getNet]
        }
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
    lappend nets $net
  }
  return $nets
}

# Rising-edge arrival at a clock pin: the worst arrival of either edge is the
# falling one, half a period later
proc late_clock_arrival {iterm} {
  sta::worst_slack_cmd max
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr {1e12 * [$path arrival]}]
}

set sram_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set sram_buffers {}
set sram_index 0
foreach entry $sram_clocks {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach register [register_clock_pins $root] {
    lassign [$register getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register on the tree of [$root getName] for [[$iterm getInst] getName]"
  }
  set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$sram_index]
  set net [odb::dbNet_create $block clknet_sram_$sram_index]
  $net setSigType CLOCK
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$best getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend sram_buffers [list $iterm $buffer [tree_ancestors [$best getNet] $root] $best]
  incr sram_index
}
detailed_placement
estimate_parasitics -placement

# Feed each SRAM buffer from the level of the tree that brings its clock closest to
# the target, going up from the leaf until it arrives early. The buffer stands
# between the driver of the tree net and the SRAM pin, at most sram_reach from
# the pin, and a level whose driver would leave a branch longer than
# sram_branch on the tree's net is passed over. In the first routed queue a
# register on a leaf net stretched to an SRAM buffer had a clock slew of 90 ps
# and arrived 70 ps after the mean; with the buffer at the root port instead, an
# SRAM's clock wire ran 200 um and arrived 40 ps late.
set sram_reach 40.0
set sram_branch 40.0
proc net_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      return [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  error "tree net [$net getName] has no driver"
}

# Place for an SRAM's clock buffer fed by a tree net: at the net's driver, or
# sram_reach from the pin on the way to it. Returns x, y in database units and
# the branch that the tree's net gains, in um.
proc buffer_spot {net pin_x pin_y} {
  lassign [net_driver_xy $net] driver_x driver_y
  set distance [ord::dbu_to_microns [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]]
  if {$distance <= $::sram_reach} {
    return [list $driver_x $driver_y 0.0]
  }
  set share [expr {$::sram_reach / $distance}]
  set x [expr {round($pin_x + ($driver_x - $pin_x) * $share)}]
  set y [expr {round($pin_y + ($driver_y - $pin_y) * $share)}]
  return [list $x $y [expr {$distance - $::sram_reach}]]
}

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
foreach entry $sram_buffers {
  lassign $entry iterm buffer nets register
  set input [$buffer findITerm A]
  set best ""
  set best_error 0
  lassign [$iterm getAvgXY] found pin_x pin_y
  set first 1
  foreach net $nets {
    lassign [buffer_spot $net $pin_x $pin_y] x y branch
    if {!$first && $branch > $sram_branch} {
      continue
    }
    set first 0
    $input disconnect
    $input connect $net
    $buffer setLocation $x $y
    estimate_parasitics -placement
    set arrival [late_clock_arrival $iterm]
    set error [expr {abs($arrival - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_error $error
    }
    if {$arrival < $target} {
      break
    }
  }
  $input disconnect
  $input connect $best
  $buffer setLocation {*}[lrange [buffer_spot $best $pin_x $pin_y] 0 1]
  estimate_parasitics -placement
  puts [format "clock tree: %s/clk by %s from %s, %.1f ps, nearest register %s" \
    [[$iterm getInst] getName] [$buffer getName] [$best getName] [late_clock_arrival $iterm] \
    [[$register getInst] getName]]
}

detailed_placement
estimate_parasitics -placement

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
