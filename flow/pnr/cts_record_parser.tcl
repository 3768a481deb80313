# The top's own clock tree steps, read by the clock tree stage of record_parser only.
# Each step runs at the stage's global level, with its variables.

# Gather the core clock's loads into tiles, each behind a tap buffer at its
# centre, and build trees below the taps only. The taps are fed after the tree
# by a trunk of their own. In tiles of 100 um the densest tap needed four
# buffer levels to reach its clock gates, and the top's latest group sat about
# 60 ps behind the others; tiles of 60 um keep every tap within two.
proc top_clock_taps {} {
  uplevel #0 {
    set clock_port [$block findBTerm core_clk]
    set port_net [$clock_port getNet]
    set tile [ord::microns_to_dbu [env_or TRUNK_TILE 60]]
    set tap_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

    # Split each clock gate into copies of ICGx4, one for each run of at most
    # 32 registers within a tile. One gate a group put the descriptor slice's
    # 474 registers, 340 um tall, four buffer levels below their gate, and the
    # top's gated groups 180 to 280 ps behind their gates' clock pins.
    set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
    set gate_sinks [env_or GATE_SINKS 32]
    set smallest_run [env_or GATE_SINKS_MINIMUM 16]
    set clone_count 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} {
        continue
      }
      $inst swapMaster $strong_gate
      set gated [[$inst findITerm GCLK] getNet]
      set groups [dict create]
      foreach iterm [$gated getITerms] {
        if {![$iterm isOutputSignal]} {
          lassign [$iterm getAvgXY] found x y
          dict lappend groups "[expr {$x / $tile}] [expr {$y / $tile}]" [list $iterm $x $y]
        }
      }

      # Cut each tile's registers into runs along the tile group's longer side
      set runs {}
      set small {}
      dict for {key members} $groups {
        set xs [lmap entry $members {lindex $entry 1}]
        set ys [lmap entry $members {lindex $entry 2}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
          [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set sorted [lsort -integer -index $axis $members]
        set count [llength $sorted]
        set size [expr {($count + ($count + $gate_sinks - 1) / $gate_sinks - 1) / (($count + $gate_sinks - 1) / $gate_sinks)}]
        for {set first 0} {$first < $count} {incr first $size} {
          set run [lrange $sorted $first [expr {$first + $size - 1}]]
          if {[llength $run] < $smallest_run} {
            lappend small $run
          } else {
            lappend runs $run
          }
        }
      }

      # Join a small run to the run that holds its nearest register, where that
      # lies within stray_reach of the small run's middle; a small run farther
      # from every other keeps a gate copy of its own. Joined to the run whose
      # first register was nearest, 14 of the descriptor slice's output
      # registers hung 75 um east of their gate on the seventh pass's top, behind
      # leaf wire buffers and chains, at 580 to 609 ps routed against a median
      # near 520 ps.
      set stray_reach [ord::microns_to_dbu [env_or GATE_STRAY_REACH 20]]
      set lone {}
      foreach run $small {
        set sum_x 0
        set sum_y 0
        foreach entry $run {
          incr sum_x [lindex $entry 1]
          incr sum_y [lindex $entry 2]
        }
        set mid_x [expr {$sum_x / [llength $run]}]
        set mid_y [expr {$sum_y / [llength $run]}]
        set best -1
        set best_distance inf
        set index 0
        foreach other $runs {
          foreach entry $other {
            set distance [expr {abs([lindex $entry 1] - $mid_x) + abs([lindex $entry 2] - $mid_y)}]
            if {$distance < $best_distance} {
              set best $index
              set best_distance $distance
            }
          }
          incr index
        }
        if {$best >= 0 && $best_distance <= $stray_reach} {
          lset runs $best [concat [lindex $runs $best] $run]
        } else {
          lappend lone $run
        }
      }
      lappend runs {*}$lone
      if {[llength $runs] == 0} {
        continue
      }

      # Keep the largest run on the gate and give every other run a copy
      set runs [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $runs]
      foreach run [lrange $runs 1 end] {
        incr clone_count
        set clone [odb::dbInst_create $block $strong_gate [$inst getName]_clone_$clone_count]
        foreach pin {CLK ENA SE} {
          set source [[$inst findITerm $pin] getNet]
          if {$source ne "NULL"} {
            [$clone findITerm $pin] connect $source
          }
        }
        set net [odb::dbNet_create $block [$gated getName]_clone_$clone_count]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach entry $run {
          set iterm [lindex $entry 0]
          $iterm disconnect
          $iterm connect $net
        }
      }
    }

    # Place every gate at the middle of its registers
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "ICGx4_ASAP7_75t_R"} {
        continue
      }
      set count 0
      set sum_x 0
      set sum_y 0
      foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
          lassign [$iterm getAvgXY] found x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if {$count > 0} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
      }
    }
    detailed_placement
    puts "clock tree: $clone_count clock gate copies added"

    # Gather the core clock's loads into tiles behind taps
    set tiles [dict create]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      dict lappend tiles "[expr {$x / $tile}] [expr {$y / $tile}]" $iterm
    }
    set load_count [llength [$port_net getITerms]]
    dict for {key members} $tiles {
      set sum_x 0
      set sum_y 0
      foreach iterm $members {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      set index [llength $trunk_taps]
      set tap [odb::dbInst_create $block $tap_master clk_tap_$index]
      set net [odb::dbNet_create $block clk_tap_net_$index]
      $net setSigType CLOCK
      $tap setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $tap setPlacementStatus PLACED
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $net
      }
      [$tap findITerm A] connect $port_net
      [$tap findITerm Y] connect $net
      lappend trunk_taps $tap
      lappend tree_nets [$net getName]
    }
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
          lappend tree_nets [$gated getName]
        }
      }
    }
    lappend tree_nets [[[$block findBTerm apb_clk] getNet] getName]
    puts "clock tree: [llength $trunk_taps] tap buffers for the core clock's $load_count loads"
  }
}

# Start a chain from the root a step toward its pin. A chain's first buffer
# stands at its start: with every chain starting at the port, the fifth pass's
# first tree stage put 34 BUFx16f (the root and the chains' first buffers)
# within 12 um of the port, most west of the first M5 strap, where the fourth pass's
# routed top read 2.01% of static drop against 1.5%. Started 12 um out toward
# their pins, they stand on an arc across the straps.
proc chain_start {net x y iterm} {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set step [ord::microns_to_dbu [env_or CHAIN_START_STEP 12.0]]
  set dx [expr {$pin_x - $x}]
  set dy [expr {$pin_y - $y}]
  set length [expr {hypot($dx, $dy)}]
  if {$length <= 2 * $step} {
    return [list $net $x $y]
  }
  return [list $net [expr {round($x + $dx * $step / $length)}] [expr {round($y + $dy * $step / $length)}]]
}

# Feed each tap from the port by a chain of strong buffers, every chain fitted to
# the arrival of the farthest tap's shortest chain
proc top_clock_trunk {} {
  uplevel #0 {
    lassign [$clock_port getFirstPinLocation] found port_x port_y

    # Drive every chain from one root buffer at the port. The port's driving
    # cell (a BUFx4) took 56 ps to the chains' first buffers with all of them
    # on its net.
    set clock_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clk_root]
    set clock_root_net [odb::dbNet_create $block clk_root_net]
    $clock_root_net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $clock_root_net
      }
    }
    [$clock_root findITerm A] connect $port_net
    [$clock_root findITerm Y] connect $clock_root_net
    $clock_root setLocation $port_x $port_y
    $clock_root setPlacementStatus PLACED
    set held_clocks [lmap entry $held_clocks {
      expr {[lindex $entry 1] eq $port_net ? [lreplace $entry 1 1 $clock_root_net] : $entry}
    }]
    set port_net $clock_root_net
    estimate_parasitics -placement

    foreach tap $trunk_taps {
      set name [$tap getName]_trunk
      chain_create $name [$tap findITerm A] [chain_start $port_net $port_x $port_y [$tap findITerm A]] 130.0 BUFx16f_ASAP7_75t_L
      while {[chain_length $name] < [chain_minimum $name]} {
        chain_grow $name
      }
    }
    # The chains took the taps off the resizer's buffers on the port net, which
    # would stay on the root net without loads
    puts "clock tree: [llength [remove_unloaded_clock_buffers]] clock buffers left without loads by the trunk taken out"
    estimate_parasitics -placement
    set tap_target 0.0
    foreach tap $trunk_taps {
      set tap_target [expr {max($tap_target, [chain_arrival [$tap getName]_trunk])}]
    }
    foreach tap $trunk_taps {
      chain_fit [$tap getName]_trunk $tap_target
      puts [format "clock tree: %s with %d trunk buffers at %.1f ps against %.1f" [$tap getName] \
        [chain_length [$tap getName]_trunk] [chain_arrival [$tap getName]_trunk] $tap_target]
    }
  }
}

# Partitions: each clock pin through a chain from the root, then the top's own
# registers delayed at the root until they meet the partitions' registers, and
# each chain fitted to that arrival less the partition's internal latency
proc top_clock_partitions {} {
  uplevel #0 {
    set latest 0
    set index 0
    foreach entry $partition_entries {
      lassign $entry iterm root
      set inst [$iterm getInst]
      set latency([$inst getName]) [partition_latency [[$inst getMaster] getName]]
      lassign [lindex [ungated_nets $root] 0] root_net root_x root_y
      # Across the top: strong buffers far apart, as in the taps' trunk
      chain_create clk_part_$index $iterm [chain_start $root_net $root_x $root_y $iterm] 130.0 BUFx16f_ASAP7_75t_L
      set part_chain([$inst getName]) clk_part_$index
      while {[chain_length clk_part_$index] < [chain_minimum clk_part_$index]} {
        chain_grow clk_part_$index
      }
      set reach [expr {[chain_arrival clk_part_$index] + $latency([$inst getName])}]
      set latest [expr {max($latest, $reach)}]
      puts [format "clock tree: %s internal latency %.1f ps, earliest reach %.1f ps" [$inst getName] \
        $latency([$inst getName]) $reach]
      incr index
    }

    # Delay the top's registers at the root: every load of the root net but the
    # partitions' chains moves behind a chain of buffers at the port
    set root [lindex [lindex $partition_entries 0] 1]
    set keep {}
    foreach name [array names part_chain] {
      set chain $chains($part_chain($name))
      set first [expr {[llength [dict get $chain buffers]] ? [lindex [dict get $chain buffers] 0] : [dict get $chain final]}]
      lappend keep [$first getName]
    }
    lassign [ungated_nets $root] root_entry
    lassign $root_entry root_net port_x port_y
    set root_delays {}
    # A root delay buffer costs about 40 ps, so a partition that reaches its
    # registers less than 20 ps after the top's median is left that close
    set root_tolerance 20.0
    while {$median < $latest - $root_tolerance && [llength $root_delays] < 24} {
      set buffer [odb::dbInst_create $block $chain_master clk_root_delay_[llength $root_delays]]
      set net [odb::dbNet_create $block clk_root_delay_net_[llength $root_delays]]
      $net setSigType CLOCK
      $buffer setLocation $port_x $port_y
      $buffer setPlacementStatus PLACED
      if {[llength $root_delays] == 0} {
        foreach iterm [$root_net getITerms] {
          if {![$iterm isOutputSignal] && [[$iterm getInst] getName] ni $keep} {
            $iterm disconnect
            $iterm connect $net
          }
        }
        [$buffer findITerm A] connect $root_net
      } else {
        set first [lindex $root_delays 0]
        [$first findITerm A] disconnect
        [$first findITerm A] connect $net
        [$buffer findITerm A] connect $root_net
        set root_delays [linsert $root_delays 0 $buffer]
        [$buffer findITerm Y] connect $net
        estimate_parasitics -placement
        set median [median [register_arrivals core_clk]]
        continue
      }
      [$buffer findITerm Y] connect $net
      lappend root_delays $buffer
      estimate_parasitics -placement
      set median [median [register_arrivals core_clk]]
    }
    puts [format "clock tree: %d delay buffers at the root, register median %.1f ps, partitions reach %.1f ps" \
      [llength $root_delays] $median $latest]

    foreach name [array names part_chain] {
      chain_fit $part_chain($name) [expr {$median - $latency($name)}]
      puts [format "clock tree: %s/core_clk with %d delay buffers at %.1f ps, its registers at %.1f ps" $name \
        [chain_length $part_chain($name)] [chain_arrival $part_chain($name)] \
        [expr {[chain_arrival $part_chain($name)] + $latency($name)}]]
    }
  }
  top_clock_apb_sinks
}

# The apb_clk registers behind leaf wire buffers, fitted to apb_clk's own
# register median here, ahead of the step that fits the rest to core_clk's.
# On the pin plan's partitions that step put 17 of u_apb's registers 190 ps
# late (about 495 ps against their 310 ps), toward core_clk's median.
proc top_clock_apb_sinks {} {
  uplevel #0 {
    set apb_pins [dict create]
    foreach pin [all_registers -clock [get_clocks apb_clk] -clock_pins] {
      dict set apb_pins [sta::sta_to_db_pin $pin] 1
    }
    set apb_median [median [register_arrivals apb_clk]]
    set apb_index 0
    foreach buffer $kept_buffers {
      foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal] || ![clock_leaf_sink $iterm] || ![dict exists $apb_pins $iterm]} {
          continue
        }
        # The nearest net up the tree that a buffer does not drive
        set root [$iterm getNet]
        while {1} {
          set driver ""
          foreach candidate [$root getITerms] {
            if {[$candidate isOutputSignal]} {
              set driver [$candidate getInst]
            }
          }
          if {$driver eq "" || ![regexp {^BUFx} [[$driver getMaster] getName]]} {
            break
          }
          set root [[$driver findITerm A] getNet]
        }
        set before [clock_arrival $iterm]
        set tap [choose_tap [ungated_nets $root] $iterm $apb_median]
        chain_create clk_apb_sink_$apb_index $iterm $tap
        chain_fit clk_apb_sink_$apb_index $apb_median
        puts [format "clock tree: %s/%s from %s, %d delay buffers, %.1f ps (was %.1f) against apb_clk's %.1f" \
          [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[lindex $tap 0] getName] \
          [chain_length clk_apb_sink_$apb_index] [chain_arrival clk_apb_sink_$apb_index] $before $apb_median]
        incr apb_index
      }
    }
    puts "clock tree: $apb_index apb_clk registers behind leaf wire buffers fitted to apb_clk's median"
    puts "clock tree: [llength [remove_unloaded_clock_buffers]] clock buffers left without loads by those chains taken out"
    estimate_parasitics -placement
  }
}

# Balance the top's clock gate groups with the medians taken once. No gate of
# the top sits below another, so one gate's chain moves no other group, and with
# about 240 groups a fresh median and estimate for every buffer took hours.
proc top_clock_chain_add {name count} {
  for {set index 0} {$index < $count} {incr index} {
    set chain $::chains($name)
    set number [llength [dict get $chain buffers]]
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster [dict get $chain master]] ${name}_delay_$number]
    set net [odb::dbNet_create $::block ${name}_delay_net_$number]
    $net setSigType CLOCK
    $buffer setPlacementStatus PLACED
    set input [[dict get $chain final] findITerm A]
    set previous [$input getNet]
    $input disconnect
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    $input connect $net
    dict lappend ::chains($name) buffers $buffer
  }
  chain_space $name
}

proc top_clock_balance {} {
  uplevel #0 {
    set gate_slack [env_or GATE_BALANCE_SLACK 15]
    set step_delay [env_or GATE_CHAIN_STEP 22.0]
    set medians [gate_group_medians core_clk]
    set latest_group [tcl::mathfunc::max {*}[dict values $medians]]
    set targets [dict create]
    set gate_index 0

    # Give every early gate a chain of the estimated length
    dict for {key group_median} $medians {
      if {$key eq "" || $group_median >= $latest_group - $gate_slack} {
        continue
      }
      set gate [$block findInst $key]
      set clock_pin [$gate findITerm [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]]
      set feed [$clock_pin getNet]
      lassign [$clock_pin getAvgXY] found x y
      foreach candidate [$feed getITerms] {
        if {[$candidate isOutputSignal]} {
          lassign [$candidate getAvgXY] found x y
        }
      }
      set name clk_gate_$gate_index
      set pin_before [clock_arrival $clock_pin]
      chain_create $name $clock_pin [list $feed $x $y] 40.0
      top_clock_chain_add $name [expr {max([chain_minimum $name], int(($latest_group - $group_median) / $step_delay - 0.5))}]
      dict set targets $name [list $key [expr {$pin_before + $latest_group - $group_median}]]
      incr gate_index
    }
    estimate_parasitics -placement

    # Trim each chain by a buffer where that lands nearer its target
    dict for {name entry} $targets {
      lassign $entry key target
      set error [expr {[chain_arrival $name] - $target}]
      if {$error > $step_delay / 2 && [chain_length $name] > [chain_minimum $name]} {
        chain_shrink $name
      } elseif {$error < -$step_delay / 2 && [chain_length $name] < $::max_chain} {
        chain_grow $name
      }
    }
    set medians [gate_group_medians core_clk]
    set values [lsort -real [dict values $medians]]
    puts [format "clock tree: %d clock gates delayed toward the latest group's median %.1f ps, group medians now %.1f to %.1f ps" \
      $gate_index $latest_group [lindex $values 0] [lindex $values end]]
  }
}

# Judge a tree without balancing it: list the group medians and stop
if {[env_or TOP_CLOCK_JUDGE 0]} {
  proc top_clock_balance {} {
    uplevel #0 {
      set medians [gate_group_medians core_clk]
      foreach {key value} [lsort -stride 2 -index 1 -real -decreasing $medians] {
        puts [format "clock tree: group %s median %.1f ps" [expr {$key eq "" ? "(taps)" : $key}] $value]
      }
      save_stage 5_cts_judge.odb
      exit
    }
  }
}
