# Queue pin regions

source $flow_dir/pin_plan.tcl
set die_height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
set lane_height [lane_die_height]
set middle [expr {$die_height / 2}]

# Fix each lane's pins on M4 within that lane's span at the top, with a quarter of
# the merged output between its descriptor halves. The top carries the merged
# output east across the macro column on M6, and packed into the middle it
# overflowed M6 there. Stay 0.6 um off the north and south edges, where the ring runs on M4.
for {set lane 0} {$lane < 4} {incr lane} {
  set bottom [expr {(3 - $lane) * [lane_step]}]
  set low [expr {max($bottom + 0.3, 0.6)}]
  set high [expr {min($bottom + $lane_height - 0.3, $die_height - 0.6)}]
  set names [queue_lane_order $lane]
  set slots [track_slots $low $high 0.012 0.048 0.096 {}]
  fix_pins $names left M4 [reversed [spread_slots $slots [llength $names]]]
}

# Fix each FIFO's ready register on its lane's ready pin's row, 2 um inside
# the core. Placed by its fan-in, lane 3's register sat 108 um from its pin and
# missed the output budget by 4.6 ps in the fifth pass. The site leaves room for
# the widest scan flop that the resizer may choose, clear of fixed cells.
proc hold_beside_pin {inst_name port_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "pin plan: no instance $inst_name"
  }
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "pin plan: no port $port_name"
  }
  set pin_y [lindex [$bterm getFirstPinLocation] 2]
  set widest [[ord::get_db] findMaster SDFHx4_ASAP7_75t_R]
  set room [$widest getWidth]
  set inset [ord::microns_to_dbu 2.0]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$pin_y < [$box yMin] || $pin_y >= [$box yMax]} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set x [expr {[$box xMin] + int(ceil(double($inset) / $site_width)) * $site_width}]
    while {$x + $room <= [$box xMax]} {
      set clash ""
      foreach other [$block getInsts] {
        if {$other eq $inst || ![$other isFixed]} {
          continue
        }
        set obox [$other getBBox]
        if {[$obox xMin] < $x + $room && [$obox xMax] > $x && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
          set clash $obox
          break
        }
      }
      if {$clash eq ""} {
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        puts [format "pin plan: %s fixed at (%.3f, %.3f) beside %s" $inst_name \
          [ord::dbu_to_microns $x] [ord::dbu_to_microns [$box yMin]] $port_name]
        return
      }
      set x [expr {$x + int(ceil(double([$clash xMax] - $x) / $site_width)) * $site_width}]
    }
    error "pin plan: no free site for $inst_name on the row of $port_name"
  }
  error "pin plan: no row at $port_name"
}
for {set lane 0} {$lane < 4} {incr lane} {
  hold_beside_pin u_fifo$lane.in_ready_reg lane${lane}_ready
}

# Keep the clock, the handshake and the test pins in the middle channel
set_io_pin_constraint -pin_names [get_ports {merge_valid merge_ready core_rst_n scan_* test_mode}] \
  -region [format "left:%.3f-%.3f" [expr {$middle - $channel_width / 2}] [expr {$middle + $channel_width / 2}]]
set_io_pin_constraint -pin_names [get_ports core_clk] \
  -region [format "left:%.3f-%.3f" [expr {$middle - 0.5}] [expr {$middle + 0.5}]]
set pin_excludes {}
