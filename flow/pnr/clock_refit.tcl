# Clock re-fit on extracted wires, read by the ECO stage of the top.
#
# The tree stage fits the top's clock chains on placement estimates. On the
# seventh pass's routed top those estimates missed the partitions' clock pins
# by -23 to +12 ps and the trunk taps by up to 41 ps, so the four lanes
# reached their registers up to 54 ps apart and one gate group of the
# descriptor slice arrived 83 ps after the top's median. Here each unit that
# can be moved is measured on the extracted wires against its clock's target,
# the median of the top's own registers:
#   - a clock gate's group, by the median of the registers below it, moved at
#     the gate's clock pin;
#   - an ungated leaf buffer's registers, by their median, moved at its input;
#   - a partition, by its clock pin's arrival plus the middle of its view's
#     clock tree paths, moved at its clock pin.
# A unit that arrives more than 15 ps early gets BUFx4 buffers ahead of that
# pin, one for each step of about 25 ps. A late one loses delay buffers of its own chain, where
# the wire left behind stays short. A unit within a step whose pin a chain's
# last buffer drives gets that buffer swapped to the master and flavour whose
# delay, timed on the same extracted wires, lands it nearest its target.
# Other registers are measured but not moved.

set refit_step [env_or CLOCK_REFIT_STEP 25.0]
set refit_tolerance [env_or CLOCK_REFIT_TOLERANCE 15.0]
set refit_fine [env_or CLOCK_REFIT_FINE 3.0]
set refit_longest_wire [env_or CLOCK_REFIT_WIRE 60.0]
set refit_master BUFx4_ASAP7_75t_L
set refit_swaps {BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_R
  BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_R BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_SL
  BUFx12_ASAP7_75t_R BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_SL}

proc refit_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "clock re-fit: no arrival at [get_full_name $pin]"
  }
  return [expr {1e12 * [$path arrival]}]
}

proc refit_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The middle of a partition view's clock tree paths at SS, as the tree stage
# fits it
# Flat timing reads a partition's sinks later than its view's clock tree paths,
# since the view is timed from an ideal edge at the clock pin: on the seventh
# pass, make clock-skew read each lane's sinks at 201.0 to 289.9 ps after its
# pin against the view's 184.6 to 271.8 ps, and the queue's at 252.3 to
# 328.1 ps against 232.8 to 308.5 ps. The re-fit adds those offsets at the
# middle of the range.
array set refit_view_offset {parser_lane 17.3 record_queue 19.6}

# Where a partition's sinks centre: its clock pin's arrival, the middle of its
# view's clock tree paths and the offset above
proc refit_partition_reach {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[refit_arrival [get_pins [$inst getName]/core_clk]] + [refit_partition_latency $master]
    + [env_or CLOCK_REFIT_OFFSET_$master $::refit_view_offset($master)]}]
}

proc refit_partition_latency {master} {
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

# The unit of a register's clock pin: the clock gate above it, else the leaf
# buffer that drives it where that buffer drives registers alone (on the
# seventh pass's top, apb_clk's ungated registers spread from 212 to 378 ps),
# else nothing that can be moved. Returns {name kind}.
proc refit_unit_of {iterm} {
  set net [$iterm getNet]
  set leaf ""
  set first 1
  while {$net ne "NULL"} {
    set driver [refit_driver $net]
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [list [$driver getName] gate]
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      break
    }
    if {$first} {
      set first 0
      set alone 1
      foreach load [$net getITerms] {
        if {![$load isOutputSignal] && [regexp {^(BUF|HB|INV|ICG)} [[[$load getInst] getMaster] getName]]} {
          set alone 0
        }
      }
      if {$alone} {
        set leaf [$driver getName]
      }
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$leaf ne ""} {
    return [list $leaf leaf]
  }
  return ""
}

proc refit_median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Each unit's pin and measured arrival of a clock: a dict from the unit's name
# to {pin_iterm kind values}
proc refit_units {clock} {
  set block [ord::get_db_block]
  set units [dict create]
  set top_values {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set value [refit_arrival $pin]
    lappend top_values $value
    set unit [refit_unit_of $iterm]
    if {$unit ne ""} {
      dict lappend units $unit $value
    }
  }
  set result [dict create]
  dict for {unit values} $units {
    lassign $unit name kind
    set inst [$block findInst $name]
    set pin [expr {$kind eq "gate" ? "CLK" : "A"}]
    dict set result $name [list [$inst findITerm $pin] $kind [refit_median $values]]
  }
  if {$clock eq "core_clk"} {
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] && [$master getName] in $::partitions} {
        dict set result [$inst getName] [list [$inst findITerm core_clk] partition [refit_partition_reach $inst]]
      }
    }
  }
  return [list $result [refit_median $top_values] [llength $top_values]]
}

# The chain buffer that drives a unit's pin (a chain's last buffer), or ""
proc refit_final {iterm} {
  set driver [refit_driver [$iterm getNet]]
  if {$driver ne "" && [regexp {^(clk_(gate|part|sink|apb_sink|sram)_[0-9]+_buf|clk_refit[0-9]+_[0-9]+)$} [$driver getName]]
      && [llength [[$iterm getNet] getITerms]] == 2} {
    return $driver
  }
  return ""
}

proc refit_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

# The edits that bring one unit nearest the target: returns {edits left text}
proc refit_unit {entry target} {
  lassign $entry iterm kind value
  set edits {}
  set error [expr {$value - $target}]
  set left $error
  set edit ""
  if {$error < -$::refit_tolerance} {
    set count [expr {min(6, int(round(-$error / $::refit_step)))}]
    lappend edits [list insert $iterm $count]
    set edit "$count buffers ahead"
  } elseif {$error > $::refit_tolerance} {
    # Take delay buffers off the unit's own chain, from its end up, while
    # that lands nearer the target and the wire left stays short
    set final [refit_final $iterm]
    set left $error
    set taken 0
    set candidate [expr {$final eq "" ? "" : [refit_driver [[$final findITerm A] getNet]]}]
    while {$candidate ne "" && [regexp {_delay_[0-9]+$} [$candidate getName]]} {
      set source [refit_driver [[$candidate findITerm A] getNet]]
      if {$source eq "" || [refit_distance $source $final] > $::refit_longest_wire} {
        break
      }
      set saved [expr {[refit_arrival [get_pins [$candidate getName]/Y]] -
        [refit_arrival [get_pins [$source getName]/Y]]}]
      if {abs($left - $saved) >= abs($left)} {
        break
      }
      set left [expr {$left - $saved}]
      incr taken
      lappend edits [list remove [$candidate getName]]
      set candidate $source
    }
    if {$taken > 0} {
      set edit [format "%d chain buffers off, %.1f ps left" $taken $left]
    }
  }
  if {$edit eq "" && abs($error) > $::refit_fine} {
    set final [refit_final $iterm]
    if {$final ne ""} {
      set best_master [[$final getMaster] getName]
      set best_error $error
      set original $best_master
      foreach master $::refit_swaps {
        if {$master eq $original || [[ord::get_db] findMaster $master] eq "NULL"} {
          continue
        }
        $final swapMaster [[ord::get_db] findMaster $master]
        lassign [refit_measure $iterm $kind] now
        set now_error [expr {$error + $now - $value}]
        if {abs($now_error) < abs($best_error)} {
          set best_master $master
          set best_error $now_error
        }
      }
      $final swapMaster [[ord::get_db] findMaster $original]
      if {$best_master ne $original} {
        lappend edits [list swap [$final getName] $best_master]
        set edit [format "%s to %s, %.1f ps left" [$final getName] $best_master $best_error]
      }
    }
  }
  if {$edit eq "" && [info exists best_error]} {
    set left $best_error
  } elseif {[string match "*buffers ahead" $edit]} {
    set left [expr {$error + $count * $::refit_step}]
  } elseif {[string match "*to *" $edit]} {
    set left $best_error
  }
  return [list $edits $left $edit]
}

# Measure every unit of both clocks and return the edits: {insert iterm count},
# {remove buffer_name} and {swap instance_name master}. The core clock's target
# rises, by up to 40 ps, to where every partition can come within the fine
# tolerance, since a late partition's chain can rarely lose delay.
proc clock_refit_plan {} {
  sta::worst_slack_cmd max
  set plan {}
  foreach clock {core_clk apb_clk} {
    lassign [refit_units $clock] units target count
    set median $target
    set raise 0.0
    dict for {name entry} $units {
      if {[lindex $entry 1] eq "partition" && [lindex $entry 2] > $target} {
        lassign [refit_unit $entry $target] edits left
        set raise [expr {max($raise, $left - $::refit_fine)}]
      }
    }
    set target [expr {$target + min($raise, [env_or CLOCK_REFIT_RAISE 40.0])}]
    puts [format "clock re-fit: %s target %.1f ps, the median of %d top registers (%.1f ps) raised %.1f ps, %d units" \
      $clock $target $count $median [expr {$target - $median}] [dict size $units]]
    dict for {name entry} $units {
      lassign $entry iterm kind value
      lassign [refit_unit $entry $target] edits left edit
      lappend plan {*}$edits
      if {$edit ne "" || $kind eq "partition"} {
        puts [format "clock re-fit: %s %s %s at %.1f ps, %+.1f ps against the target%s" $clock $kind $name \
          $value [expr {$value - $target}] [expr {$edit eq "" ? "" : ": $edit"}]]
      }
    }
  }
  return $plan
}

# A unit's measure after a trial swap, timed on the same wires
proc refit_measure {iterm kind} {
  sta::worst_slack_cmd max
  if {$kind eq "partition"} {
    return [refit_partition_reach [$iterm getInst]]
  }
  set values {}
  set output [expr {$kind eq "gate" ? "GCLK" : "Y"}]
  foreach leaf [refit_leaves [[[$iterm getInst] findITerm $output] getNet]] {
    lappend values [refit_arrival [get_pins [[$leaf getInst] getName]/[[$leaf getMTerm] getName]]]
  }
  return [refit_median $values]
}

proc refit_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      lappend leaves {*}[refit_leaves [[$inst findITerm Y] getNet]]
    } else {
      lappend leaves $iterm
    }
  }
  return $leaves
}

# Carry out the plan in the database and return the number of edits
proc clock_refit_apply {plan} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::refit_master]
  set index 0
  foreach edit $plan {
    switch [lindex $edit 0] {
      insert {
        lassign $edit -> iterm count
        # At the pin: a partition's origin is its lower left corner, where a
        # first trial put lane 0's buffer, 71 ps from its clock pin
        lassign [$iterm getAvgXY] found x y
        for {set i 0} {$i < $count} {incr i} {
          set buffer [odb::dbInst_create $block $master clk_refit${::eco_pass}_$index]
          set net [odb::dbNet_create $block clk_refit${::eco_pass}_net_$index]
          $net setSigType CLOCK
          set feed [$iterm getNet]
          $iterm disconnect
          [$buffer findITerm A] connect $feed
          [$buffer findITerm Y] connect $net
          $iterm connect $net
          $buffer setLocation $x $y
          $buffer setPlacementStatus PLACED
          incr index
        }
      }
      remove {
        set buffer [$block findInst [lindex $edit 1]]
        if {$buffer eq "NULL"} {
          error "clock re-fit: buffer [lindex $edit 1] not found"
        }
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
      }
      swap {
        lassign $edit -> name master_name
        [$block findInst $name] swapMaster [[ord::get_db] findMaster $master_name]
      }
    }
  }
  puts "clock re-fit: [llength $plan] edits, $index buffers inserted"
  return [llength $plan]
}
