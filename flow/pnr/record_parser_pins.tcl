# Top pin regions

source $flow_dir/pin_plan.tcl
set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]

# Receive ports on the west, beside their lanes
for {set index 0} {$index < 4} {incr index} {
  set box [[$block findInst u_lane$index] getBBox]
  set span [format "%.3f-%.3f" [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
  set_io_pin_constraint -pin_names [get_ports "rx${index}_*"] -region left:$span
}

# Fix the payload ports and a quarter of the descriptor beside each lane on M4, in the lanes' bit order
for {set index 0} {$index < 4} {incr index} {
  set box [[$block findInst u_lane$index] getBBox]
  set names [top_east_order $index]
  set slots [track_slots [expr {[ord::dbu_to_microns [$box yMin]] + 0.3}] \
    [expr {[ord::dbu_to_microns [$box yMax]] - 0.3}] 0.012 0.048 0.096 {}]
  fix_pins $names right M4 [reversed [spread_slots $slots [llength $names]]]
}

# Descriptor handshake on the east, in the channel between lanes 1 and 2
set upper [ord::dbu_to_microns [[[$block findInst u_lane1] getBBox] yMin]]
set lower [ord::dbu_to_microns [[[$block findInst u_lane2] getBBox] yMax]]
set_io_pin_constraint -pin_names [get_ports {desc_valid desc_ready}] -region [format "right:%.3f-%.3f" $lower $upper]

# APB, resets and test on the south edge, west of the clock channel
set channel_west [ord::dbu_to_microns [[[$block findInst u_lane0] getBBox] xMax]]
set_io_pin_constraint -pin_names [get_ports {apb_* core_rst_n scan_* test_mode}] \
  -region [format "bottom:%.3f-%.3f" 1.0 [expr {$channel_west - 1.0}]]

# Core clock on the west edge in the channel between lanes 1 and 2. From there the
# trunk reaches the farthest partition clock pin in about 300 um, against 416 um
# from the south edge under the clock channel.
set middle [expr {($lower + $upper) / 2}]
set_io_pin_constraint -pin_names [get_ports core_clk] \
  -region [format "left:%.3f-%.3f" [expr {$middle - 0.5}] [expr {$middle + 0.5}]]
set keepouts [strap_keepouts $level $die_width]
set pin_excludes [concat [exclude_spans top $keepouts] [exclude_spans bottom $keepouts]]

# Keep pins off the top's M6 and M7 straps where they reach the die edge. On
# the fourth pass the router left 15 spacing faults and 2 shorts between them
# and west and south ports placed on M6 and M7.
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M6" && [$box xMin] == 0} {
        set span [list [expr {[ord::dbu_to_microns [$box yMin]] - 0.25}] [expr {[ord::dbu_to_microns [$box yMax]] + 0.25}]]
        lappend pin_excludes {*}[exclude_spans left [list $span]] {*}[exclude_spans right [list $span]]
      } elseif {$layer eq "M7" && [$box yMin] == 0} {
        set span [list [expr {[ord::dbu_to_microns [$box xMin]] - 0.25}] [expr {[ord::dbu_to_microns [$box xMax]] + 0.25}]]
        lappend pin_excludes {*}[exclude_spans bottom [list $span]] {*}[exclude_spans top [list $span]]
      }
    }
  }
}
