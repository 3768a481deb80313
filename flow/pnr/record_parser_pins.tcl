# Top pin regions

set block [ord::get_db_block]

# Receive ports on the west, beside their lanes. Payload ports on the east, beside their
# lanes, with the quarter of the descriptor that the queue puts beside each lane.
for {set index 0} {$index < 4} {incr index} {
  set box [[$block findInst u_lane$index] getBBox]
  set span [format "%.3f-%.3f" [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
  set bits {}
  for {set bit [expr {128 * $index}]} {$bit < 128 * ($index + 1)} {incr bit} {
    lappend bits "desc_data\[$bit\]"
  }
  set_io_pin_constraint -pin_names [get_ports "rx${index}_*"] -region left:$span
  set_io_pin_constraint -pin_names [concat [get_ports "pay${index}_*"] [get_ports $bits]] -region right:$span
}

# Descriptor handshake on the east, in the channel between lanes 1 and 2
set upper [ord::dbu_to_microns [[[$block findInst u_lane1] getBBox] yMin]]
set lower [ord::dbu_to_microns [[[$block findInst u_lane2] getBBox] yMax]]
set_io_pin_constraint -pin_names [get_ports {desc_valid desc_ready}] -region [format "right:%.3f-%.3f" $lower $upper]

# APB, resets and test on the south edge, west of the clock channel
set queue_box [[$block findInst u_queue] getBBox]
set channel_west [ord::dbu_to_microns [[[$block findInst u_lane0] getBBox] xMax]]
set channel_east [ord::dbu_to_microns [$queue_box xMin]]
set_io_pin_constraint -pin_names [get_ports {apb_* core_rst_n scan_* test_mode}] \
  -region [format "bottom:%.3f-%.3f" 1.0 [expr {$channel_west - 1.0}]]

# Core clock under the channel between the lane column and the queue
set_io_pin_constraint -pin_names [get_ports core_clk] \
  -region [format "bottom:%.3f-%.3f" [expr {$channel_west + 4}] [expr {$channel_east - 4}]]
