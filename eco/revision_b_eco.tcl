# Revision B ECO on the routed lane

source [file dirname [file normalize [info script]]]/../flow/pnr/common.tcl
set base_dir [file normalize $::env(BASE_DIR)]
set revision_netlist [file normalize $::env(REVISION_NETLIST)]
set patch_file [file normalize $::env(PATCH_FILE)]

# The specification's longest chain, and the new flops that one clock leaf may take
set max_chain_length 300
set leaf_room 4

step "load the routed lane"
read_db $base_dir/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]

# The splice's patch names the database's cells and nets as its netlist
# gives them, so check that the database still is that netlist
step "check the database against the splice's netlist"
write_verilog $build_dir/eco_base.v
exec python3 $root_dir/eco/revision_b_splice.py --check $build_dir/eco_base.v --revision $base_dir/6_final.v \
  --liberty $lib_dir --work $build_dir/base_check > $build_dir/base_check.log 2>@1

# Names as the database keeps them, with the brackets of a bit escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Read the patch
set new_cells {}
set cell_pins {}
set rewires {}
set removals {}
set new_flops {}
set handle [open $patch_file]
foreach line [split [read $handle] "\n"] {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    cell { lappend new_cells [list [db_name [lindex $fields 1]] [lindex $fields 2]] }
    pin { lappend cell_pins [list [db_name [lindex $fields 1]] {*}[lrange $fields 2 end]] }
    rewire { lappend rewires [list [db_name [lindex $fields 1]] {*}[lrange $fields 2 end]] }
    remove { lappend removals [db_name [lindex $fields 1]] }
    flop { dict set new_flops [db_name [lindex $fields 1]] [lmap name [lrange $fields 2 end] {db_name $name}] }
  }
}
close $handle

# Record every cell's place and master, to count the cells that move or change
step "open the placement"
remove_fillers
set places [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Net of a patch reference: a pin of a database cell, a port or a new net
proc reference_net {block reference} {
  lassign $reference kind name pin
  switch $kind {
    pin {
      set inst [$block findInst [db_name $name]]
      if {$inst eq "NULL"} {
        error "patch names a missing cell $name"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "patch names an unconnected pin $name/$pin"
      }
      return [$iterm getNet]
    }
    port {
      set net [[$block findBTerm $name] getNet]
      if {$net eq "NULL"} {
        error "port $name has no net"
      }
      return $net
    }
    new {
      set net [$block findNet [db_name $name]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [db_name $name]]
      }
      return $net
    }
  }
  error "unknown patch reference $reference"
}

# Mark a net for new wires, with the first reason found
proc mark_net {net {reason patch}} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $::changed_nets [$net getName]]} {
    dict set ::changed_nets [$net getName] $reason
  }
}

step "apply the patch"
set changed_nets [dict create]
set added {}
foreach entry $new_cells {
  lassign $entry name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  lappend added [odb::dbInst_create $block $master $name]
}
set new_names [dict create]
foreach inst $added {
  dict set new_names [$inst getName] 1
}
foreach entry $cell_pins {
  lassign $entry name pin
  set net [reference_net $block [lrange $entry 2 end]]
  [[$block findInst $name] findITerm $pin] connect $net
  mark_net $net
}

# Reconnect the changed endpoints and the cells that feed them
set reconnected [dict create]
foreach entry $rewires {
  lassign $entry name pin
  set net [reference_net $block [lrange $entry 2 end]]
  set iterm [[$block findInst $name] findITerm $pin]
  mark_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  mark_net $net
  dict set reconnected $name 1
}

# Remove the cells that now drive nothing
foreach name $removals {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    mark_net [$iterm getNet]
  }
  odb::dbInst_destroy $inst
}
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset changed_nets $name
  }
}
global_connect
puts "eco: [llength $added] cells added, [dict size $reconnected] cells reconnected, [llength $removals] cells removed"

# Driver of a net: a cell's output pin, or a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  lassign $first x0 y0
  lassign $second x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# A leaf of the clock tree drives only flops
proc is_leaf {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Start each new cell at the middle of the placed cells it connects to, and
# a cell that reaches only new cells at the middle of those. Nets of more
# pins than this, such as the advance, spread over the lane and are left
# out of the middle.
set centre_fanout 24
step "place the new cells"
set pending $added
for {set pass 0} {$pass < 20 && [llength $pending] > 0} {incr pass} {
  set left {}
  set fanout_limit [expr {$pass < 10 ? $centre_fanout : 1000000}]
  foreach inst $pending {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > $fanout_limit} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [$other_inst isPlaced]} {
          lassign [$other_inst getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      lappend left $inst
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set pending $left
}
if {[llength $pending] > 0} {
  error "[llength $pending] new cells reach no placed cell"
}

# Hang each new flop on the clock leaf, among those of the flops that share
# its clock in revision B, whose nearest flop lies closest to the flop's
# logic, and start the flop beside that flop. Hung on the nearest leaf
# after placement instead, l4_skip_reg lay 41.8 um from its leaf's buffer,
# and its slow, late clock failed the clock slew, port skew and hold.
set leaf_use [dict create]
set flop_leaf [dict create]
dict for {name siblings} $new_flops {
  set inst [$block findInst $name]
  set place [centre $inst]
  set best ""
  set best_distance 0
  foreach sibling $siblings {
    set other [$block findInst $sibling]
    if {$other eq "NULL"} {
      continue
    }
    set leaf [[$other findITerm CLK] getNet]
    set driver [net_driver $leaf]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver] || ![is_leaf $leaf]} {
      continue
    }
    set leaf_name [$leaf getName]
    if {[dict exists $leaf_use $leaf_name] && [dict get $leaf_use $leaf_name] >= $leaf_room} {
      continue
    }
    set reach [distance $place [centre $other]]
    if {$best eq "" || $reach < $best_distance} {
      set best $leaf
      set best_distance $reach
      set best_flop $other
    }
  }
  if {$best eq ""} {
    error "no clock leaf for $name"
  }
  [$inst findITerm CLK] connect $best
  mark_net $best "new flop"
  dict incr leaf_use [$best getName]
  dict set flop_leaf $name [$best getName]
  $inst setLocation {*}[$best_flop getLocation]
  puts [format "eco: %s on %s beside %s, %.1f um from its logic" $name [$best getName] [$best_flop getName] \
    [ord::dbu_to_microns $best_distance]]
}

# Centre the new logic again on the moved flops
set logic_cells [lmap inst $added {expr {[dict exists $new_flops [$inst getName]] ? [continue] : $inst}}]
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $logic_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > $centre_fanout} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst} {
          lassign [$other_inst getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    }
  }
}

# Legalize the given cells with every other cell held in place
proc legalize {block instances} {
  set free [dict create]
  foreach inst $instances {
    dict set free [$inst getName] 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Start each new cell that drives one pin of a base cell beside that pin.
# Centred between its inputs, the select in front of an L4 data pin sat
# 22 um from its flop, and its output came back from routing at 97 um.
set beside_load 0
if {[env_or ECO_BESIDE_LOAD 1]} {
  foreach inst $logic_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} {
        continue
      }
      foreach other [$net getITerms] {
        set load [$other getInst]
        if {$load ne $inst && [dict exists $masters [$load getName]]} {
          $inst setLocation {*}[$load getLocation]
          incr beside_load
        }
      }
    }
  }
}
puts "eco: $beside_load new cells start beside their only load"
legalize $block $added

# Flop or scan port behind a net, past hold buffers
proc scan_source {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [list port [$driver getName]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Chains from their scan inputs, as lists of flops
proc trace_chains {block} {
  set next [dict create]
  set first [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set source [scan_source [[$inst findITerm SI] getNet]]
    if {[lindex $source 0] eq "port"} {
      dict set first [lindex $source 1] $inst
    } elseif {[lindex $source 0] eq "flop"} {
      dict set next [[lindex $source 1] getName] $inst
    }
  }
  set chains [dict create]
  dict for {port inst} $first {
    set members {}
    while {$inst ne ""} {
      lappend members $inst
      set name [$inst getName]
      set inst [expr {[dict exists $next $name] ? [dict get $next $name] : ""}]
    }
    dict set chains $port $members
  }
  return $chains
}

# Measure each new flop's distance to its leaf's buffer
step "clock and scan for the new flops"
dict for {name leaf_name} $flop_leaf {
  set inst [$block findInst $name]
  set driver [net_driver [$block findNet $leaf_name]]
  set reach [distance [centre $inst] [centre [$driver getInst]]]
  dict set flop_leaf $name [list $leaf_name [format %.1f [ord::dbu_to_microns $reach]]]
}

# Insert each new flop into the chain of its nearest flop, behind that flop,
# where the chain has room
set chains [trace_chains $block]
set chain_of [dict create]
dict for {port members} $chains {
  foreach member $members {
    dict set chain_of [$member getName] $port
  }
}
dict for {name siblings} $new_flops {
  set inst [$block findInst $name]
  set place [centre $inst]
  set best ""
  set best_distance 0
  dict for {port members} $chains {
    if {[llength $members] >= $max_chain_length} {
      continue
    }
    foreach member [lrange $members 0 end-1] {
      set reach [distance $place [centre $member]]
      if {$best eq "" || $reach < $best_distance} {
        set best $member
        set best_distance $reach
        set best_port $port
      }
    }
  }
  if {$best eq ""} {
    error "no scan chain has room for $name"
  }
  set members [dict get $chains $best_port]
  set index [lsearch -exact $members $best]
  set following [lindex $members [expr {$index + 1}]]
  set scan_in [$following findITerm SI]
  set shift_net [$scan_in getNet]
  $scan_in disconnect
  [$inst findITerm SI] connect $shift_net
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  $scan_in connect [[$inst findITerm QN] getNet]
  foreach pin {SI SE QN} {
    mark_net [[$inst findITerm $pin] getNet] scan
  }
  dict set chains $best_port [linsert $members [expr {$index + 1}] $inst]
}

# Report each new flop's leaf and its place in its chain
set chains [trace_chains $block]
set flop_lines {}
dict for {port members} $chains {
  set position 0
  foreach member $members {
    incr position
    set name [$member getName]
    if {[dict exists $new_flops $name]} {
      lassign [dict get $flop_leaf $name] leaf reach
      lappend flop_lines [format "%-36s leaf %-44s %6s um  chain %-14s position %3d of %3d" \
        $name $leaf $reach $port $position [llength $members]]
    }
  }
}
foreach line $flop_lines {
  puts $line
}
set chained [llength $flop_lines]
if {$chained != [dict size $new_flops]} {
  error "[dict size $new_flops] new flops, $chained found in the chains"
}
set longest [tcl::mathfunc::max {*}[lmap {port members} $chains {llength $members}]]
puts "scan: [dict size $chains] chains, longest $longest flops"

# Each chain must still end at the scan output of its index
dict for {port members} $chains {
  set output [string map {scan_in scan_out} $port]
  set source [scan_source [[$block findBTerm $output] getNet]]
  if {[lindex $source 0] ne "flop" || [lindex $source 1] ne [lindex $members end]} {
    error "chain $port does not end at $output"
  }
}

# Nets of the pins that the detailed router found no access point for (DRT-1231)
proc pins_without_access {block log} {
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

# Buffer and size the new logic for slew and capacitance on estimated
# wires. Copied cones come from the synthesized netlist, whose nets carry
# their full fanout unbuffered.
step "repair on placement estimates"
define_corners SS FF
read_corner_libraries SS SS
read_corner_libraries FF FF
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Mark the tree as built before the constraints are read, since their port
# budgets follow the tree's mean arrival only then. Read the other way round,
# the input registers missed hold by 218 ps at SS in the stage's report.
set ::clock_tree_built 1
read_constraints [env_or SDC_FUNC $root_dir/flow/constraints/${level}_func.sdc]
set_propagated_clock [all_clocks]
set_repair_cells

# Time the nets that the patch left alone on the base lane's extracted
# wires, and the changed ones on their placement. Estimated all on their
# placement, the previous run's stage saw no slew miss, and sign-off then
# counted 206 on the extracted wires.
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $base_dir/6_final.spef
}

# Estimate the changed nets again from the current parasitics source, and
# return how many were estimated
proc estimate_changed_nets {} {
  set estimated 0
  foreach name [dict keys $::changed_nets] {
    if {[$::block findNet $name] ne "NULL"} {
      est::estimate_parasitic_net [sta::find_net $name]
      incr estimated
    }
  }
  return $estimated
}
set estimated [estimate_changed_nets]
puts "eco: $estimated changed nets estimated from their placement, every other net from the base lane's extraction"

# A master with its threshold flavour taken off
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} name
  return $name
}

# Report timing at placement, where each change to the patch is judged
# before a detailed route
proc report_estimate {label} {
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
report_estimate "placed"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build_dir/eco_placed_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build_dir/eco_placed_hold.rpt

# Hold every net that the patch left alone, so that the design repair acts
# on the patch only
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $changed_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
# Buffer and size the changed nets to a tighter slew and fanout than the
# kit's limits. The patch's selects fan out to 32 data pins, which ABC sized
# for wires of no load, and one x1 gate reached 245 ps of slew there, under
# the kit's limit of 320 ps.
set_max_transition 100 [current_design]
set_max_fanout 12 [current_design]
repair_design -slew_margin 20 -cap_margin 20
set_max_fanout 10000 [current_design]
set_max_transition 320 [current_design]
foreach net $held_nets {
  $net setDoNotTouch 0
}
report_estimate "design repaired"
report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0 -format end -digits 1 \
  > $build_dir/eco_placed_endpoints.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build_dir/eco_repaired_setup.rpt
# Report the worst path into each group of endpoints that the patch reaches
report_checks -path_delay max -to [get_ports desc_data*] -format full -fields {slew cap fanout} -digits 1 \
  > $build_dir/eco_placed_groups.rpt
foreach pattern {u_locator.next_start* u_locator.capture_start* u_seq_check.last_fields* g_stage*.u_stage.data*
    u_locator.tail* u_capture.header* u_locator.word_seq* u_prep.short_record*} {
  report_checks -path_delay max -to [get_pins $pattern/D] -format full -fields {slew cap fanout} -digits 1 \
    >> $build_dir/eco_placed_groups.rpt
}
report_checks -path_delay max -to [get_pins *u_icg/ENA] -format full -fields {slew cap fanout} -digits 1 \
  >> $build_dir/eco_placed_groups.rpt
if {[env_or ECO_STOP_AT_PLACEMENT 0] eq "estimate"} {
  step "stopped at the placement estimate (ECO_STOP_AT_PLACEMENT)"
  exit
}

# Repair setup and hold as the base's timing ECO does. The resizer takes
# the routed lane for estimated here, so that the nets it changes are
# estimated again and the others keep their extracted wires.
est::set_parasitics_src placement
rename design_is_routed design_is_routed_by_wires
proc design_is_routed {args} {
  return 0
}
set setup_margin [env_or ECO_SETUP_MARGIN 10]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
report_estimate "setup repaired"

# Return every base cell that the repair resized to its own size, in the
# flavour that the repair chose. A resized cell has other pin shapes, so
# every net on it needs new wires, and in the first routed attempt 409 nets
# were routed again for that alone. Among them were 26 clock leaves whose
# flops the repair had resized, and one leaf of 47 um came back at 229 um
# with 210 ps of slew at its flops. The base cells are not marked
# dont_touch instead, because the resizer then stops with RSZ-3006 where it
# buffers a net in front of one of them.
set restored 0
if {[env_or ECO_KEEP_BASE_SIZES 1]} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      continue
    }
    set original [dict get $masters $name]
    set master [[$inst getMaster] getName]
    if {[footprint $original] ne [footprint $master] && [regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
      $inst swapMaster [$db findMaster [footprint $original]_ASAP7_75t_$flavour]
      incr restored
    }
  }
}
puts "eco: $restored base cells returned to their own size"
report_estimate "sizes returned"

# Swap the drivers on failing paths to SLVT, the base cells among them.
# Clock cells and hold buffers keep their flavour, so that the frozen tree
# keeps its delays.
proc swap_failing_drivers {} {
  set swapped 0
  foreach path [find_timing_paths -path_delay max -scenes SS -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq "" || [[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(HB|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      if {[regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> cell]} {
        set faster [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
        if {$faster ne "NULL"} {
          $inst swapMaster $faster
          incr swapped
        }
      }
    }
  }
  return $swapped
}
for {set round 0} {$round < 10 && [sta::worst_slack_cmd max] < 0} {incr round} {
  set count [swap_failing_drivers]
  puts [format "eco: swap round %d, %d drivers to SLVT, worst setup slack %.1f ps" $round $count \
    [expr {1e12 * [sta::worst_slack_cmd max]}]]
  if {$count == 0} {
    break
  }
}
report_estimate "swapped"

# Repair hold after the swaps, which speed up short paths too
repair_hold [env_or ECO_HOLD_MARGIN 8]
rename design_is_routed {}
rename design_is_routed_by_wires design_is_routed
report_estimate "timing repaired"
report_flavours

# Sort the repair's cells. A swap between threshold flavours keeps the
# layout, so those cells need neither legalizing nor new wires.
set repaired {}
set resized {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name] && ![dict exists $new_names $name]} {
    lappend repaired $inst
  } elseif {[dict exists $masters $name] && [dict get $masters $name] ne $master} {
    if {[footprint [dict get $masters $name]] eq [footprint $master]} {
      incr swapped
    } else {
      lappend resized $inst
    }
  }
}
foreach inst [concat $repaired $resized] {
  foreach iterm [$inst getITerms] {
    mark_net [$iterm getNet] repair
  }
}
lappend added {*}$repaired
legalize $block [concat $added $resized]
puts "eco: [llength $repaired] buffers added, [llength $resized] cells resized and $swapped swapped to another threshold by repair"
estimate_changed_nets
report_estimate "legalized"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build_dir/eco_legal_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build_dir/eco_legal_hold.rpt

# Count the existing cells that moved
set moved 0
dict for {name place} $places {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne $place} {
    incr moved
    foreach iterm [$inst getITerms] {
      mark_net [$iterm getNet] moved
    }
  }
}
puts "eco: $moved existing cells moved"

# Route again, with the patch, the base nets that cross the patch's region.
# The lane's horizontal layers are M2 and M4, and at each pair of M5 supply
# straps (every 5.4 um) the via stacks to the rails leave only a few
# horizontal tracks, which the base lane's wires fill in the patch's region.
# Kept as they were, the patch's nets found few ways across the strap pairs at
# x 109.8, 115.2 and 120.6 um: eco_b_net_253, from x 124 to x 105 um at y 6 to
# 10 um, went north to the lane's top edge to cross them in about 270 um of
# global route, and the stage read -455.6 ps at SS on its global routes (run
# record "Rebuild on a new machine, and revision B judged at global route").
# With the base nets whose pins span 3 um or more inside the box of the
# patch's logic cells routed again too, the global router shares those tracks
# between the base and the patch. The box holds the middle 80% of the patch's
# logic cells in x and in y, grown by a margin on each side.
set rip_margin [env_or ECO_RIP_MARGIN 10]
set rip_span [env_or ECO_RIP_SPAN 3]
set crossing 0
if {$rip_margin >= 0} {
  set xs [lsort -integer [lmap inst $logic_cells {lindex [$inst getLocation] 0}]]
  set ys [lsort -integer [lmap inst $logic_cells {lindex [$inst getLocation] 1}]]
  set count [llength $xs]
  set low [expr {int(0.1 * $count)}]
  set high [expr {min($count - 1, int(0.9 * $count))}]
  set margin [ord::microns_to_dbu $rip_margin]
  set box_x0 [expr {[lindex $xs $low] - $margin}]
  set box_x1 [expr {[lindex $xs $high] + $margin}]
  set box_y0 [expr {[lindex $ys $low] - $margin}]
  set box_y1 [expr {[lindex $ys $high] + $margin}]
  set span [ord::microns_to_dbu $rip_span]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [dict exists $changed_nets [$net getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] < 2} {
      continue
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    if {$x1 - $x0 < $span || $x1 < $box_x0 || $x0 > $box_x1 || $y1 < $box_y0 || $y0 > $box_y1} {
      continue
    }
    mark_net $net crossing
    incr crossing
  }
  puts [format "eco: %d base nets across the patch's region (x %.1f to %.1f um, y %.1f to %.1f um) to route again" \
    $crossing [ord::dbu_to_microns $box_x0] [ord::dbu_to_microns $box_x1] [ord::dbu_to_microns $box_y0] \
    [ord::dbu_to_microns $box_y1]]
}

# Write the nets to route again, each with the reason it was chosen
set reasons [dict create]
set handle [open $build_dir/eco_reroute.txt w]
dict for {name reason} $changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
  puts $handle "$name\t$reason\t$kind"
  dict incr reasons "$reason, $kind"
}
close $handle
dict for {reason count} [lsort -stride 2 -index 0 $reasons] {
  puts "eco: $count nets to route again ($reason)"
}

# Hold the count to the limit that make passes on
set cell_limit $::env(CELL_LIMIT)
set cells_changed [expr {[llength $added] + $moved}]
if {$cells_changed > $cell_limit} {
  puts "eco: above the limit, $cells_changed cells added or moved against $cell_limit, [expr {$cells_changed - $cell_limit}] over"
} else {
  puts "eco: $cells_changed cells added or moved, within the limit of $cell_limit"
}

# Keep the placed patch for timing estimates and routing trials
write_db $build_dir/eco_placed.odb
if {[env_or ECO_STOP_AT_PLACEMENT 0] eq "1"} {
  step "stopped at placement (ECO_STOP_AT_PLACEMENT)"
  exit
}

# Remove the wires of every changed net and route them again, on the
# global routing stage's layers. The global router keeps the wires of every
# other net and routes only the nets without any. It takes no tracks off
# for margin: the first route's margins (15%, and 30% on M2 and 20% on M3)
# left the strap pairs almost no tracks beside the base's wires. In a probe
# on the lane before its timing ECO, the global route with them was still
# working on congestion when stopped after 16 minutes, while without them
# the whole probe, loading included, ended in about three minutes with no
# gcell over capacity.
step "routing"
set rerouted 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0
# Leave small overflow to the detailed router. On the mended lane the patch's
# nets overflowed about 90 gcells by one or two tracks, next to the loads that
# its new cells start beside (x 115 to 121 um, y 0 to 25 um).
global_route -allow_congestion -congestion_report_file $build_dir/eco_congestion.rpt
set overflow 0
if {[file exists $build_dir/eco_congestion.rpt]} {
  set overflow [llength [regexp -all -inline -line {^violation type} [exec cat $build_dir/eco_congestion.rpt]]]
}
puts "eco: $overflow gcells over capacity after global routing"

# Judge the patch at global route: the changed nets on their global
# routes, every other net on the base lane's extraction
if {[env_or ECO_STOP_AT_PLACEMENT 0] eq "route"} {
  est::set_parasitics_src global_routing
  estimate_changed_nets
  report_estimate "global route"
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build_dir/eco_grt_setup.rpt
  report_check_types -max_slew -max_capacitance -violators > $build_dir/eco_grt_electrical.rpt
  step "stopped at global route (ECO_STOP_AT_PLACEMENT=route)"
  exit
}

# The lane's routing stops at its routing stage's last iteration
if {[env_or ROUTE_END_ITERATION ""] eq ""} {
  set ::env(ROUTE_END_ITERATION) 24
}

# The router can stop with DRT-1231 on a net that no edit touched. Remove
# that net's wires too and route again.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {tee -variable route_log [list route_details eco_drc.rpt]} message options]} {
    break
  }
  set blocked [pins_without_access $block $route_log]
  if {[llength $blocked] == 0 || $attempt == 3} {
    return -options $options $message
  }
  foreach net $blocked {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: no access to the pins of [llength $blocked] nets, their wires removed, routing again"
}
set violations 0
if {[file exists $build_dir/eco_drc.rpt]} {
  set violations [llength [regexp -all -inline -line {^violation type} [exec cat $build_dir/eco_drc.rpt]]]
}
puts "eco: $violations routing violations"

step "fill"
set fillers {}
foreach vt $vt_suffixes {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

step "write the final views"
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
puts "saved $build_dir/6_final.odb"

# Prove the written netlist against revision B once more
exec python3 $root_dir/eco/revision_b_splice.py --check $build_dir/6_final.v --revision $revision_netlist \
  --liberty $lib_dir --work $build_dir/final_check > $build_dir/final_check.log 2>@1
puts [exec grep "check:" $build_dir/final_check.log]

# Extract in a session of its own, as the base's timing ECO does
step "extraction"
exec env STAGE=6_final openroad -no_init -no_splash -exit -threads $::env(THREADS) \
  $flow_dir/extract.tcl > $build_dir/6_final_extract.log 2>@1

step "reports"
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_corner_slack
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build_dir/6_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build_dir/6_final_hold.rpt
report_tns -digits 1
report_design_area
report_flavours

# Summary of the ECO
set handle [open $build_dir/revision_b_eco.rpt w]
puts $handle "Revision B ECO on $base_dir/6_final.odb\n"
puts $handle [format "%-28s %6d" "Cells added" [llength $added]]
puts $handle [format "%-28s %6d" "  of them repair buffers" [llength $repaired]]
puts $handle [format "%-28s %6d" "Existing cells resized" [llength $resized]]
puts $handle [format "%-28s %6d" "Existing cells moved" $moved]
puts $handle [format "%-28s %6d  limit %d, %d over" "Cells added or moved" $cells_changed $cell_limit \
  [expr {max(0, $cells_changed - $cell_limit)}]]
puts $handle [format "%-28s %6d" "Cells removed" [llength $removals]]
puts $handle [format "%-28s %6d" "Cells reconnected" [dict size $reconnected]]
puts $handle [format "%-28s %6d" "Nets routed again" $rerouted]
puts $handle [format "%-28s %6d" "Routing violations" $violations]
puts $handle [format "%-28s %6d" "Longest scan chain" $longest]
puts $handle "\nNew flops\n"
foreach line $flop_lines {
  puts $handle $line
}
puts $handle "\nTiming on extracted wires, ps\n"
foreach corner {SS FF} {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] 0]
    puts $handle [format "%s %-6s worst slack %7.1f at %s" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
      [get_property $path slack] [get_property [get_property $path endpoint] full_name]]
  }
}
close $handle
puts [exec cat $build_dir/revision_b_eco.rpt]
step "done"
