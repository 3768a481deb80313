# Probe of revision B's global route on the stage's placed patch
#
# Reads the stage's placed lane (eco_placed.odb, written before its
# routing), times the changed nets on their placement and every other net on
# the base lane's extraction, then removes the changed nets' wires and
# global-routes them, and reports the worst setup path on their global
# routes, the slew misses and the guides. Optionally it first removes the
# wires of the base signal nets whose pins span MIN_SPAN um or more inside a
# box, as the stage now does. Settings, all from the environment:
#   LEVEL=parser_lane BUILD_DIR THREADS  as for the flow's stages
#   PLACED_DB     the stage's eco_placed.odb
#   BASE_SPEF     the base lane's extraction (its 6_final.spef)
#   REROUTE_LIST  the stage's eco_reroute.txt
#   ADJ           three layer adjustments: M2 to M5, M2, M3
#   RIP           "X0 Y0 X1 Y1 MIN_SPAN" in um, or empty for none
#   GRT_ARGS      more global_route arguments, or empty
#   TAG           name of the written guide and reports
# It is not part of the flow, and make does not run it.
source [file dirname [file normalize [info script]]]/../../flow/pnr/common.tcl
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
define_corners SS FF
read_corner_libraries SS SS
read_corner_libraries FF FF
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints $root_dir/flow/constraints/parser_lane_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner {SS FF} { read_spef -corner $corner $::env(BASE_SPEF) }
set changed {}
set h [open $::env(REROUTE_LIST)]
foreach line [split [read $h] "\n"] { if {$line ne ""} { lappend changed [lindex [split $line "\t"] 0] } }
close $h
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  est::estimate_parasitic_net [sta::find_net $name]
}
puts "placement estimate: [sta::worst_slack_cmd max]"
# Optionally rip up the base signal nets whose pins span a wall crossing in the region
set ripped 0
if {$::env(RIP) ne ""} {
  lassign $::env(RIP) rx0 ry0 rx1 ry1 minw
  set dbu [$block getDbUnitsPerMicron]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [lsearch -exact $changed [$net getName]] >= 0} continue
    set xs {}; set ys {}
    foreach it [$net getITerms] { lassign [[$it getInst] getLocation] x y; lappend xs $x; lappend ys $y }
    if {[llength $xs] < 2} continue
    set x0 [expr {[tcl::mathfunc::min {*}$xs]/double($dbu)}]; set x1 [expr {[tcl::mathfunc::max {*}$xs]/double($dbu)}]
    set y0 [expr {[tcl::mathfunc::min {*}$ys]/double($dbu)}]; set y1 [expr {[tcl::mathfunc::max {*}$ys]/double($dbu)}]
    if {$x1 - $x0 < $minw || $x1 < $rx0 || $x0 > $rx1 || $y1 < $ry0 || $y0 > $ry1} continue
    odb::dbWire_destroy [$net getWire]
    lappend changed [$net getName]
    incr ripped
  }
}
puts "ripped $ripped base nets"
set_routing_layers -signal M2-M5 -clock M4-M5
set adj $::env(ADJ)
set_global_routing_layer_adjustment M2-M5 [lindex $adj 0]
set_global_routing_layer_adjustment M2 [lindex $adj 1]
set_global_routing_layer_adjustment M3 [lindex $adj 2]
global_route -allow_congestion {*}$::env(GRT_ARGS) -congestion_report_file $::env(TAG)_congestion.rpt
est::set_parasitics_src global_routing
foreach name $changed {
  if {[$block findNet $name] ne "NULL"} { est::estimate_parasitic_net [sta::find_net $name] }
}
puts "grt estimate: [sta::worst_slack_cmd max]"
report_checks -through eco_b_cell_290/Y -format full -fields {slew cap fanout input_pins} -digits 1
foreach n {eco_b_cell_290/Y rebuffer16320/Y} {
  set net [get_nets -of_objects [get_pins $n]]
  report_net -digits 2 [get_full_name $net]
}
write_guides $::env(TAG).guide
report_check_types -max_slew -violators > $::env(TAG)_slew.rpt
