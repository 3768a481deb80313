# Clock tree stage

source [file dirname [info script]]/common.tcl

step "load the placement at both corners"
load_stage_corners 4_place.odb
set block [ord::get_db_block]
set_repair_cells

# Estimate clock wires on M5, where the tree is routed. The platform's clock
# figure assumes thin layers and more than doubles the estimated insertion delay.
# The top's trunk crosses the partitions, which leave it only M6 and M7.
array set clock_layer {parser_lane M5 record_queue M5 record_parser M6}
set_wire_rc -clock -layer $clock_layer($level)

# Take the SRAM clock pins and the partitions' clock pins off their nets before
# the tree is built. The tree builder would otherwise give them a macro tree of
# their own: SRAMs were clocked well ahead of the flops, and at the top it
# balanced the partitions' internal latency with chains of delay buffers that put
# the top's registers at 930 ps.
set held_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[string match fakeram* [$master getName]]} {
    set iterm [$inst findITerm clk]
    set kind sram
  } elseif {[$master getName] in $partitions} {
    set iterm [$inst findITerm core_clk]
    set kind partition
  } else {
    continue
  }
  lappend held_clocks [list $iterm [$iterm getNet] $kind]
  $iterm disconnect
}
puts "clock tree: [llength $held_clocks] macro clock pins held back"

# The top's own clock steps (its taps and their trunk, and the partitions'
# clock pins) are in cts_record_parser.tcl, which only the top's stage reads.
# A step that the top's file does not define runs as written here.
proc top_clock {step} {
  if {$::level ne "record_parser" || [info procs top_clock_$step] eq ""} {
    return 0
  }
  top_clock_$step
  return 1
}
if {$level eq "record_parser"} {
  source $flow_dir/cts_record_parser.tcl
}

set trunk_taps {}
set tree_nets {}
top_clock taps

step "clock tree synthesis"
set tree_options {}
if {[llength $tree_nets] > 0} {
  set tree_options [list -clk_nets $tree_nets]
}

# Build the partitions' trees from SLVT buffers. In LVT the lane's registers sat
# ten to twelve cells below the port, at 390 ps on estimated wires, against an
# internal budget of 300 ps after routing.
set tree_flavour [expr {$level in $partitions ? "SL" : "L"}]
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_$tree_flavour \
  -buf_list [lmap size {4 8 12} {string cat BUFx${size}_ASAP7_75t_ $tree_flavour}] \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -balance_levels \
  {*}$tree_options
# Buffer the clock nets after the tree is balanced, in two passes. Any net
# longer than 150 um gets buffers first: below about 151 um the resizer reports
# that buffering only adds delay (RSZ-0065). Then a leaf net longer than 60 um
# gets buffers: at the default length a queue leaf net kept one register 125 um
# from its driver and its other 11 sinks, and that register's clock slew read
# 144 ps at TT against the 60 ps limit. The second pass also buffers the
# balanced nets between tree levels (70 to 109 um on the queue), and there the
# two buffers it put on one of the out_clk gate's nets made the 31 registers
# below it 45 ps late and broke the queue's port skew (55.2 ps against 53.3).
# So the second pass's buffers that feed no register are taken out again.
repair_clock_nets -max_wire_length 150
set buffered_before [dict create]
foreach inst [$block getInsts] {
  dict set buffered_before [$inst getName] 1
}
repair_clock_nets -max_wire_length 60

# A clock sink that ends the tree: a register's or a macro's clock pin
proc clock_leaf_sink {iterm} {
  return [expr {![regexp {^(BUF|ICG|INV|HB)} [[[$iterm getInst] getMaster] getName]]}]
}

# The inserted buffers below one net of the tree, and whether any of them or
# the net itself feeds a leaf sink
proc inserted_below {net inserted} {
  set found {}
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $inserted [$inst getName]]} {
      lappend found $inst
      lassign [inserted_below [[$inst findITerm Y] getNet] $inserted] below below_leaf
      lappend found {*}$below
      set leaf [expr {$leaf || $below_leaf}]
    } elseif {[clock_leaf_sink $iterm]} {
      set leaf 1
    }
  }
  return [list $found $leaf]
}

# Take out every buffer or inverter of a clock net whose output drives nothing,
# up the tree until none is left, and return their names. Chains that move a
# sink off its leaf leave such buffers behind: on the seventh pass's top, 11
# resizer buffers stayed on the core clock's root net after the trunk took
# their taps, 190 um of wire that made the routed root net reach the
# partitions' chains 16.5 to 41.0 ps after the root (14 to 18 ps estimated).
proc remove_unloaded_clock_buffers {} {
  set removed {}
  set kept_names [lmap buffer $::kept_buffers {$buffer getName}]
  set found 1
  while {$found > 0} {
    set found 0
    foreach inst [$::block getInsts] {
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      if {$input eq "NULL" || [$input getSigType] ne "CLOCK"} {
        continue
      }
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
        continue
      }
      lappend removed [$inst getName]
      [$inst findITerm A] disconnect
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr found
    }
  }
  # The leaf nets' wire buffers that the later steps walk, without the removed ones
  set ::kept_buffers {}
  foreach name $kept_names {
    if {$name ni $removed} {
      lappend ::kept_buffers [$::block findInst $name]
    }
  }
  return $removed
}

set inserted [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $buffered_before [$inst getName]]} {
    dict set inserted [$inst getName] $inst
  }
}
set removed 0
set kept 0
set kept_buffers {}
set handled [dict create]
dict for {name inst} $inserted {
  if {[dict exists $handled $name]} {
    continue
  }
  set driver_net [[$inst findITerm A] getNet]
  set driver ""
  foreach iterm [$driver_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  # Start from the nearest net that an original cell drives
  if {$driver ne "" && [dict exists $inserted [$driver getName]]} {
    continue
  }
  lassign [inserted_below $driver_net $inserted] cluster leaf
  foreach buffer $cluster {
    dict set handled [$buffer getName] 1
  }
  if {$leaf} {
    incr kept [llength $cluster]
    lappend kept_buffers {*}$cluster
    continue
  }
  foreach buffer $cluster {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }
}
puts "clock tree: $removed wire buffers between tree levels taken out, $kept kept on leaf nets"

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

# Rising-edge arrival of the registers of one clock, sorted
proc register_arrivals {clock} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path ne "NULL"} {
      lappend arrivals [expr {1e12 * [$path arrival]}]
    }
  }
  return [lsort -real $arrivals]
}

proc median {values} {
  return [lindex $values [expr {[llength $values] / 2}]]
}

# A clock chain: a buffer at the pin, fed from a tree net through buffers spaced
# evenly on the straight line from the net's driver
set chain_spacing 40.0
set chain_delay 50.0
set max_chain 16
set final_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

proc chain_create {name iterm tap {spacing 40.0} {master BUFx4_ASAP7_75t_L}} {
  lassign $tap tap_net tap_x tap_y
  lassign [$iterm getAvgXY] found pin_x pin_y
  set final [odb::dbInst_create $::block $::final_master ${name}_buf]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  $final setLocation $pin_x $pin_y
  $final setPlacementStatus PLACED
  [$final findITerm Y] connect $net
  $iterm connect $net
  [$final findITerm A] connect $tap_net
  set ::chains($name) [dict create iterm $iterm final $final buffers {} tap_net $tap_net \
    tap_x $tap_x tap_y $tap_y pin_x $pin_x pin_y $pin_y spacing $spacing master $master]
}

proc chain_space {name} {
  set chain $::chains($name)
  set buffers [dict get $chain buffers]
  set count [llength $buffers]
  dict with chain {
    for {set i 0} {$i < $count} {incr i} {
      set share [expr {double($i) / $count}]
      [lindex $buffers $i] setLocation [expr {round($tap_x + ($pin_x - $tap_x) * $share)}] \
        [expr {round($tap_y + ($pin_y - $tap_y) * $share)}]
    }
  }
}

proc chain_grow {name} {
  set chain $::chains($name)
  set index [llength [dict get $chain buffers]]
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster [dict get $chain master]] ${name}_delay_$index]
  set net [odb::dbNet_create $::block ${name}_delay_net_$index]
  $net setSigType CLOCK
  $buffer setPlacementStatus PLACED
  set input [[dict get $chain final] findITerm A]
  set previous [$input getNet]
  $input disconnect
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $net
  $input connect $net
  dict lappend ::chains($name) buffers $buffer
  chain_space $name
  estimate_parasitics -placement
}

proc chain_shrink {name} {
  set chain $::chains($name)
  set last [lindex [dict get $chain buffers] end]
  set into [[$last findITerm A] getNet]
  set out [[$last findITerm Y] getNet]
  set input [[dict get $chain final] findITerm A]
  $input disconnect
  [$last findITerm A] disconnect
  [$last findITerm Y] disconnect
  odb::dbInst_destroy $last
  odb::dbNet_destroy $out
  $input connect $into
  dict set ::chains($name) buffers [lrange [dict get $chain buffers] 0 end-1]
  chain_space $name
  estimate_parasitics -placement
}

# Take a chain out and reconnect its pin to the tap net
proc chain_remove {name} {
  while {[chain_length $name] > 0} {
    chain_shrink $name
  }
  set chain $::chains($name)
  set final [dict get $chain final]
  set net [[$final findITerm Y] getNet]
  set iterm [dict get $chain iterm]
  $iterm disconnect
  [$final findITerm A] disconnect
  [$final findITerm Y] disconnect
  odb::dbInst_destroy $final
  odb::dbNet_destroy $net
  $iterm connect [dict get $chain tap_net]
  unset ::chains($name)
  estimate_parasitics -placement
}

proc chain_length {name} {
  return [llength [dict get $::chains($name) buffers]]
}

proc chain_arrival {name} {
  return [clock_arrival [dict get $::chains($name) iterm]]
}

# Buffers for a straight run from the tap to the pin, one every chain_spacing
proc chain_minimum {name} {
  dict with ::chains($name) {
    set distance [ord::dbu_to_microns [expr {abs($tap_x - $pin_x) + abs($tap_y - $pin_y)}]]
  }
  return [expr {max(0, int(ceil($distance / [dict get $::chains($name) spacing])) - 1)}]
}

# Grow a chain to its minimum, then until its arrival reaches the target, and keep
# the length that came closest
proc chain_fit {name target} {
  set minimum [chain_minimum $name]
  while {[chain_length $name] < $minimum} {
    chain_grow $name
  }
  set best_length [chain_length $name]
  set best_error [expr {abs([chain_arrival $name] - $target)}]
  while {[chain_length $name] < $::max_chain && [chain_arrival $name] < $target} {
    chain_grow $name
    set error [expr {abs([chain_arrival $name] - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best_length [chain_length $name]
    }
  }
  while {[chain_length $name] > $best_length} {
    chain_shrink $name
  }
}

# The nearest ungated net that leaves time for a chain at about chain_delay a
# buffer, else the earliest
proc choose_tap {candidates iterm target} {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set tap ""
  set earliest ""
  foreach candidate $candidates {
    lassign $candidate net x y pin
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set buffers [expr {max(0, int(ceil([ord::dbu_to_microns $distance] / $::chain_spacing)) - 1)}]
    set arrival [pin_arrival $pin]
    if {$earliest eq "" || $arrival < $earliest_arrival} {
      set earliest $candidate
      set earliest_arrival $arrival
    }
    if {$arrival + ($buffers + 1) * $::chain_delay <= $target && ($tap eq "" || $distance < $tap_distance)} {
      set tap $candidate
      set tap_distance $distance
    }
  }
  return [expr {$tap eq "" ? $earliest : $tap}]
}

# A partition's internal clock latency: the middle of its view's clock tree
# paths at SS
proc partition_latency {master} {
  set handle [open $::build_dir/../$master/${master}_ss.lib]
  set text [read $handle]
  close $handle
  set values {}
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \\x7b\\s*values\\(\"(\[0-9.\]+)\"\\)" \
        $text -> value]} {
      error "${master}_ss.lib has no ${kind}_clock_tree_path"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

estimate_parasitics -placement

# Feed each tap from the port by a trunk (the top only)
top_clock trunk

# Balance the clock gates' groups. The tree builder balances gated branches only
# coarsely: on the lane's second pass its groups' medians ran from 200 ps (three
# buffer levels behind one gate) to 263 ps (two levels), 94 ps of skew at the
# tree stage. Each gate whose registers arrive more than gate_slack early gets a
# chain of buffers ahead of its clock pin, fitted to bring its group's median to
# the latest group's.
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  set leaf ""
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {$leaf eq ""} {
      set leaf $inst
    }
    set net "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set net [$input getNet]
      }
    }
  }
  # At the top, ungated registers group by their leaf buffer, whose tap may be
  # far nearer the port than the others
  if {$::level eq "record_parser" && $leaf ne "" && ![string match clk_tap_* [$leaf getName]]} {
    return $leaf
  }
  return ""
}

proc gate_group_medians {clock} {
  sta::worst_slack_cmd max
  set groups [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      continue
    }
    set gate [clock_gate_of [sta::sta_to_db_pin $pin]]
    set key [expr {$gate eq "" ? "" : [$gate getName]}]
    dict lappend groups $key [expr {1e12 * [$path arrival]}]
  }
  set medians [dict create]
  dict for {key values} $groups {
    dict set medians $key [median [lsort -real $values]]
  }
  return $medians
}

if {![top_clock balance]} {
  set gate_slack [env_or GATE_BALANCE_SLACK 15]
  set medians [gate_group_medians core_clk]
  set latest_group [tcl::mathfunc::max {*}[dict values $medians]]
  set gates {}
  dict for {key group_median} $medians {
    if {$key ne ""} {
      set gate [$block findInst $key]
      set clock_pin [$gate findITerm [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]]
      lappend gates [list $key $clock_pin [clock_arrival $clock_pin]]
    }
  }

  # Balance the groups from the root down, each from its median as it stands. A
  # group can sit below another group's chain, and measured once at the start it
  # would be delayed twice.
  set gate_index 0
  foreach entry [lsort -real -index 2 $gates] {
    lassign $entry key clock_pin
    set medians [gate_group_medians core_clk]
    if {![dict exists $medians $key] || [dict get $medians $key] >= $latest_group - $gate_slack} {
      continue
    }
    set group_median [dict get $medians $key]
    set feed [$clock_pin getNet]
    set driver_place ""
    foreach candidate [$feed getITerms] {
      if {[$candidate isOutputSignal]} {
        lassign [$candidate getAvgXY] found x y
        set driver_place [list $x $y]
      }
    }
    if {$driver_place eq ""} {
      lassign [$clock_pin getAvgXY] found x y
      set driver_place [list $x $y]
    }
    set pin_before [clock_arrival $clock_pin]
    set pin_target [expr {$pin_before + $latest_group - $group_median}]
    chain_create clk_gate_$gate_index $clock_pin [list $feed {*}$driver_place] 40.0
    chain_fit clk_gate_$gate_index $pin_target
    set pin_after [chain_arrival clk_gate_$gate_index]

    # Keep a chain only where it lands nearer the target than no chain. A chain
    # holds a buffer at the pin and one for every 40 um to its driver, so a short
    # step can overshoot: one such chain put the lane's largest descriptor group
    # 45 ps behind all others.
    if {abs($pin_after - $pin_target) >= $pin_target - $pin_before} {
      chain_remove clk_gate_$gate_index
      puts [format "clock tree: gate %s group median %.1f ps left as it was, a chain reached %.1f ps against %.1f" \
        $key $group_median $pin_after $pin_target]
      continue
    }
    puts [format "clock tree: gate %s group median %.1f ps, %d delay buffers, gate clock %.1f to %.1f ps" \
      $key $group_median [chain_length clk_gate_$gate_index] $pin_before $pin_after]
    incr gate_index
  }
  puts "clock tree: $gate_index clock gates delayed toward the latest group's median [format %.1f $latest_group] ps"
}

set arrivals [register_arrivals core_clk]
set median [median $arrivals]
puts [format "clock tree: register arrival median %.1f ps, range %.1f to %.1f ps" $median \
  [lindex $arrivals 0] [lindex $arrivals end]]

# Partitions: each clock pin through a chain from the root, then the top's own
# registers delayed at the root until they meet the partitions' registers, and
# each chain fitted to that arrival less the partition's internal latency
set partition_entries {}
foreach entry $held_clocks {
  if {[lindex $entry 2] eq "partition"} {
    lappend partition_entries $entry
  }
}
if {[llength $partition_entries] > 0} {
  top_clock partitions
}

# SRAMs: a little ahead of the registers. Each SRAM input needs 50 ps of hold, and
# the queue's first tree took 7,290 hold buffers with the SRAMs on time.
set sram_lead [env_or SRAM_CLOCK_LEAD 30]
set target [expr {$median - $sram_lead}]
set taps [dict create]
set index 0
foreach entry $held_clocks {
  lassign $entry iterm root kind
  if {$kind ne "sram"} {
    continue
  }
  if {![dict exists $taps [$root getName]]} {
    dict set taps [$root getName] [ungated_nets $root]
  }
  set tap [choose_tap [dict get $taps [$root getName]] $iterm $target]
  chain_create clk_sram_$index $iterm $tap
  chain_fit clk_sram_$index $target
  puts [format "clock tree: %s/clk from %s, %d delay buffers, %.1f ps against %.1f" \
    [[$iterm getInst] getName] [[lindex $tap 0] getName] [chain_length clk_sram_$index] \
    [chain_arrival clk_sram_$index] $target]
  incr index
}

# Registers behind the leaf nets' wire buffers arrive up to 60 ps after the
# rest, and on the queue the ready registers beside their pins then missed the
# output budget by 28.6 ps. Each gets a chain of its own from the ungated nets
# below its clock gate or the port, fitted to the registers' median.
proc clock_root_net {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUFx} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

set late_sinks {}
set removed_buffers {}
foreach buffer $kept_buffers {
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [clock_leaf_sink $iterm]} {
      lappend late_sinks $iterm
    }
  }
}
set index 0
foreach iterm $late_sinks {
  set root [clock_root_net [$iterm getNet]]
  if {![dict exists $taps [$root getName]]} {
    dict set taps [$root getName] [ungated_nets $root]
  }
  set before [clock_arrival $iterm]
  set tap [choose_tap [dict get $taps [$root getName]] $iterm $median]
  chain_create clk_sink_$index $iterm $tap
  chain_fit clk_sink_$index $median
  puts [format "clock tree: %s/%s from %s, %d delay buffers, %.1f ps (was %.1f) against %.1f" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[lindex $tap 0] getName] \
    [chain_length clk_sink_$index] [chain_arrival clk_sink_$index] $before $median]
  incr index
}

# Take out the clock buffers that no longer drive anything
set removed_buffers [remove_unloaded_clock_buffers]
estimate_parasitics -placement
puts "clock tree: [llength $late_sinks] registers behind leaf wire buffers given chains, [llength $removed_buffers] clock buffers left without loads taken out"

detailed_placement
estimate_parasitics -placement
foreach name [lsort [array names chains]] {
  set iterm [dict get $chains($name) iterm]
  puts [format "clock tree: %s/%s at %.1f ps after legalization" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [clock_arrival $iterm]]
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
