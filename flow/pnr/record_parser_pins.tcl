# Top pin regions

set block [ord::get_db_block]

# Receive ports on the west and payload ports on the east, beside their lanes
for {set index 0} {$index < 4} {incr index} {
  set box [[$block findInst u_lane$index] getBBox]
  set span [format "%.3f-%.3f" [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
  set_io_pin_constraint -pin_names [get_ports "rx${index}_*"] -region left:$span
  set_io_pin_constraint -pin_names [get_ports "pay${index}_*"] -region right:$span
}

# Descriptor port on the east, centred on the queue's merged output. Its wires cross
# the queue on M6 alone, so spread them over 200 um, about a third of the M6 there.
set queue_box [[$block findInst u_queue] getBBox]
set middle [expr {([ord::dbu_to_microns [$queue_box yMin]] + [ord::dbu_to_microns [$queue_box yMax]]) / 2}]
set_io_pin_constraint -pin_names [get_ports {desc_*}] \
  -region [format "right:%.3f-%.3f" [expr {$middle - 100}] [expr {$middle + 100}]]

# APB, resets and test on the south edge, west of the clock channel
set lane_box [[$block findInst u_lane0] getBBox]
set channel_west [ord::dbu_to_microns [$lane_box xMax]]
set channel_east [ord::dbu_to_microns [$queue_box xMin]]
set_io_pin_constraint -pin_names [get_ports {apb_* core_rst_n scan_* test_mode}] \
  -region [format "bottom:%.3f-%.3f" 1.0 [expr {$channel_west - 1.0}]]

# Core clock under the channel between the lane column and the queue
set_io_pin_constraint -pin_names [get_ports core_clk] \
  -region [format "bottom:%.3f-%.3f" [expr {$channel_west + 4}] [expr {$channel_east - 4}]]
