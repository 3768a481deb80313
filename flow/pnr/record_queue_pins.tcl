# Queue pin regions

# Lane spans on the west edge, as the lanes stand at the top
set die_height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
set lane_height [lane_die_height]
set middle [expr {$die_height / 2}]

# Spread the merged output over four M6 pitches a wire, since the top carries it east
# across the macro column on M6 alone. Packed into the middle 70 um, it overflowed M6
# there in the top's global route.
set merge_half [expr {[llength [get_ports {merge_*}]] * 4 * 0.064 / 2}]
set_io_pin_constraint -pin_names [get_ports {merge_* core_rst_n scan_* test_mode}] \
  -region [format "left:%.3f-%.3f" [expr {$middle - $merge_half}] [expr {$middle + $merge_half}]]
set_io_pin_constraint -pin_names [get_ports core_clk] \
  -region [format "left:%.3f-%.3f" [expr {$middle - 0.5}] [expr {$middle + 0.5}]]

# Put each lane's port beside its lane, sharing the middle with the merged output
for {set lane 0} {$lane < 4} {incr lane} {
  set top [expr {$die_height - $lane * ($lane_height + $channel_width)}]
  set_io_pin_constraint -pin_names [get_ports "lane${lane}_*"] \
    -region [format "left:%.3f-%.3f" [expr {$top - $lane_height}] $top]
}
