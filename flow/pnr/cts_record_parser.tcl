# The top's own clock tree steps, read by the clock tree stage of record_parser only.
# Each step runs at the stage's global level, with its variables.

# Gather the core clock's loads into tiles, each behind a tap buffer at its
# centre, and build trees below the taps only. From the port on the south edge,
# the tree builder's own tree put the top's clock gates at 350 to 500 ps on early
# views, since its trunk crossed the die unbuffered and was then padded to match
# its slowest branch. The taps are fed after the tree by a trunk of their own.
proc top_clock_taps {} {
  uplevel #0 {
    set clock_port [$block findBTerm core_clk]
    set port_net [$clock_port getNet]
    set tile [ord::microns_to_dbu [env_or TRUNK_TILE 100]]
    set tiles [dict create]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      dict lappend tiles "[expr {$x / $tile}] [expr {$y / $tile}]" $iterm
    }
    set tap_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

    # Drive each gated tree from a stronger clock gate at the middle of its
    # registers. Through ICGx1 the top's gated trees took 200 ps, and the placer
    # put the dispatch entries' gate 50 um from them: that group arrived last.
    set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} {
        continue
      }
      $inst swapMaster $strong_gate
      set gated [[$inst findITerm GCLK] getNet]
      set count 0
      set sum_x 0
      set sum_y 0
      foreach iterm [$gated getITerms] {
        if {![$iterm isOutputSignal]} {
          lassign [$iterm getAvgXY] found x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if {$count > 0} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      }
    }
    detailed_placement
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

# Feed each tap from the port by a chain of strong buffers, every chain fitted to
# the arrival of the farthest tap's shortest chain
proc top_clock_trunk {} {
  uplevel #0 {
    lassign [$clock_port getFirstPinLocation] found port_x port_y
    set tap_target 0.0
    foreach tap $trunk_taps {
      set name [$tap getName]_trunk
      chain_create $name [$tap findITerm A] [list $port_net $port_x $port_y] 130.0 BUFx16f_ASAP7_75t_L
      while {[chain_length $name] < [chain_minimum $name]} {
        chain_grow $name
      }
      set tap_target [expr {max($tap_target, [chain_arrival $name])}]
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
      set root_tap [lindex [ungated_nets $root] 0]
      # Across the top: strong buffers far apart, as in the taps' trunk
      chain_create clk_part_$index $iterm $root_tap 130.0 BUFx16f_ASAP7_75t_L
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
}
