# Global routing stage: global route, repair on its wires, and the saved global route

source [file dirname [info script]]/common.tcl

step "load the clock tree stage at both corners"
set ::clock_tree_built 1
load_stage_corners 5_cts.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_repair_cells
set_wire_rc -clock -layer M5

# Route clocks from M4 up, and leave each layer a margin for the detailed router.
# M2 and M3 get the widest margins, for the cells' pin access: with 0.15 on every
# layer the lane's global route put 55% on M2 and 11% on M5, and its detailed
# routing still had 5,570 violations after three iterations. The lane's pins
# alone ask for about as much M2 as a margin of 0.4 leaves, and with 0.4 on M2
# and 0.25 on M3 its global route was still in its extra rounds after 24 of them
# (about 10 minutes), while the queue's converged at once.
# At the top, long buses crossing the channels took M2 in the two-dimensional
# route and then overflowed M4 and M6 in layer assignment: at 0.8 on M2 its
# overflow on placed views fell from 15,239 to 8,321.
array set m2_adjustment {parser_lane 0.3 record_queue 0.4 record_parser 0.8}
array set m3_adjustment {parser_lane 0.2 record_queue 0.25 record_parser 0.25}
set clock_bottom_layer M4
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_bottom_layer-$max_signal_layer
array set upper_adjustment {parser_lane 0.15 record_queue 0.15 record_parser 0.05}
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $upper_adjustment($level)
set_global_routing_layer_adjustment M2 [env_or M2_ADJUSTMENT $m2_adjustment($level)]
set_global_routing_layer_adjustment M3 [env_or M3_ADJUSTMENT $m3_adjustment($level)]

# Leave the top's M6 and M7 whole. The global router already counts half of M6
# over every partition, whose obstruction covers M5, where the detailed router
# has every track: with 0.05 on both and ten extra rounds the top kept 1,070
# overflows on placed views, with neither and thirty rounds none.
if {$level eq "record_parser"} {
  set_global_routing_layer_adjustment M6 0.0
  set_global_routing_layer_adjustment M7 0.0
}

# Keep M5 off each SRAM's pin edge. The SRAMs' pins sit on every M4 track of
# that edge and their obstruction leaves M5 free above them, so the router
# reached a pin by an M5 wire over the macro and an M4 stub along another pin's
# track: the queue's routing ended on such a short (read_data[41] over the pin
# of read_data[92]). With M5 blocked there, each pin is entered on its own M4
# track from outside the macro.
proc block_sram_pin_edges {block} {
  set m5 [[[$block getDataBase] getTech] findLayer M5]
  set depth [ord::microns_to_dbu 0.5]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set pins_x0 [$box xMax]; set pins_x1 [$box xMin]
    set pins_y0 [$box yMax]; set pins_y1 [$box yMin]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      set pins_x0 [expr {min($pins_x0, [$pin xMin])}]
      set pins_x1 [expr {max($pins_x1, [$pin xMax])}]
      set pins_y0 [expr {min($pins_y0, [$pin yMin])}]
      set pins_y1 [expr {max($pins_y1, [$pin yMax])}]
    }
    if {$pins_x0 == [$box xMin]} {
      set x0 [$box xMin]
      set x1 [expr {min($pins_x1 + $depth, [$box xMax])}]
    } elseif {$pins_x1 == [$box xMax]} {
      set x0 [expr {max($pins_x0 - $depth, [$box xMin])}]
      set x1 [$box xMax]
    } else {
      error "[$inst getName]: pins on neither the west nor the east edge"
    }
    odb::dbObstruction_create $block $m5 $x0 [expr {max($pins_y0 - $depth, [$box yMin])}] \
      $x1 [expr {min($pins_y1 + $depth, [$box yMax])}]
    incr count
  }
  puts "M5 kept off the pin edges of $count SRAMs"
}
block_sram_pin_edges $block

# The top's global route was still in its extra rounds after 17 of them (31
# minutes at 8 threads) on the third pass's plan. It stops after 30 and fails
# on what overflows.
step "global routing"
if {$level eq "record_parser"} {
  # Take the tree's double-spacing rules off its nets first. With them, global
  # routing relaxed them one net per ten extra rounds, and was in its third ten
  # after 22 minutes.
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
  global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $build_dir/5_1_congestion.rpt
} else {
  global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $build_dir/5_1_congestion.rpt
}
estimate_parasitics -global_routing
report_corner_slack

# Repair what the routed wires break, and route the changes
step "repair after global routing"
global_route -start_incremental
# Slew and capacitance with margins: the routed queue had 53 pins over the
# 320 ps limit, up to 418 ps, where the global route's estimate had none
# Lift the scan enable's case analysis for this repair, since the resizer
# skips every net whose driver is constant. The top's clock-gate copies from
# the tree stage joined one scan-enable net, which then read 902 ps of slew.
set held_ports [get_ports -quiet {scan_enable test_mode}]
unset_case_analysis $held_ports
repair_design -slew_margin 25 -cap_margin 15
set_case_analysis 0 $held_ports
# Setup and hold margins for the step from the global route's estimate to the
# extracted wires: in the fourth pass that step cost the lane 16.9 ps of setup
# (-1.1 to -18.0 ps at SS) and the queue 13.1 ps (+4.6 to -8.5 ps), and the
# queue 16.7 ps of hold (+15.0 to -1.7 ps at FF).
repair_timing -setup -skip_last_gasp -setup_margin [env_or SETUP_MARGIN 20]
# At the top a 20 ps hold margin found 6,390 endpoints and took 78 minutes for
# 16 buffers (RSZ-0064), so the top repairs to 5 ps here and the rest on
# extracted wires in the ECO stage
array set hold_margin {parser_lane 20 record_queue 20 record_parser 5}
repair_hold [env_or HOLD_MARGIN $hold_margin($level)]
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion_repaired.rpt
estimate_parasitics -global_routing
report_corner_slack
global_connect
check_placement -verbose
save_stage 5_1_grt.odb

step "done"
