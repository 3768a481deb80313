# Queue pin regions

set die_height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
set lane_height [lane_die_height]
set middle [expr {$die_height / 2}]

# Put each lane's port beside its lane, with a quarter of the merged output, lane 0 and
# bits 127:0 to the north. The top carries the merged output east across the macro
# column on M6 alone, and packed into the middle it overflowed M6 there.
for {set lane 0} {$lane < 4} {incr lane} {
  set top [expr {$die_height - $lane * ($lane_height + $channel_width)}]
  set bits {}
  for {set bit [expr {128 * $lane}]} {$bit < 128 * ($lane + 1)} {incr bit} {
    lappend bits "merge_data\[$bit\]"
  }
  set_io_pin_constraint -pin_names [concat [get_ports "lane${lane}_*"] [get_ports $bits]] \
    -region [format "left:%.3f-%.3f" [expr {$top - $lane_height}] $top]
}

# Keep the clock, the handshake and the test pins in the middle channel
set_io_pin_constraint -pin_names [get_ports {merge_valid merge_ready core_rst_n scan_* test_mode}] \
  -region [format "left:%.3f-%.3f" [expr {$middle - $channel_width / 2}] [expr {$middle + $channel_width / 2}]]
set_io_pin_constraint -pin_names [get_ports core_clk] \
  -region [format "left:%.3f-%.3f" [expr {$middle - 0.5}] [expr {$middle + 0.5}]]
