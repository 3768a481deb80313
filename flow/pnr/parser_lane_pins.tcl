# Lane pin regions

# Split the rows between the state macros into thirds
lassign [row_extent [ord::get_db_block]] logic_west logic_east
set third [expr {($logic_east - $logic_west) / 3.0}]
set first_cut [expr {$logic_west + $third}]
set second_cut [expr {$logic_west + 2 * $third}]

# Receive inputs to the west, command and scan in the middle, payload and descriptor to the east
pin_region_north_south [get_ports {rx_*}] $logic_west $first_cut
pin_region_north_south [get_ports {cmd_* rsp_* scan_* test_mode core_rst_n}] $first_cut $second_cut
pin_region_north_south [get_ports {pay_* desc_*}] $second_cut $logic_east

# Put the clock on the south edge just west of the east macro
set_io_pin_constraint -pin_names [get_ports core_clk] \
  -region [format "bottom:%.3f-%.3f" [expr {$logic_east - 1.5}] $logic_east]
