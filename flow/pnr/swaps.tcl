# Threshold swaps on setup paths

# Swap the cells that drive the setup paths under the margin (ps) to SLVT.
# The flavours share one layout, so no wire changes. Hold buffers keep their
# flavour.
proc swap_to_slvt {rounds {margin 0}} {
  set total 0
  # The path search takes the SDC's unit (ps), the worst slack is in seconds
  for {set round 0} {$round < $rounds && [sta::worst_slack_cmd max] < 1e-12 * $margin} {incr round} {
    set swapped 0
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match hold* [$inst getName]]} {
          continue
        }
        if {[regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base]} {
          set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
          if {$faster ne "NULL"} {
            $inst swapMaster $faster
            incr swapped
          }
        }
      }
    }
    puts [format "threshold swap round %d: %d cells to SLVT, worst setup slack %.1f ps" $round $swapped \
      [expr {1e12 * [sta::worst_slack_cmd max]}]]
    incr total $swapped
    if {$swapped == 0} {
      break
    }
  }
  return $total
}
