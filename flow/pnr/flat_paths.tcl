# Flat paths for the top's flat-timing ECO

set check_name flat_paths
source [file join [file dirname [file normalize [info script]]] ../../checks/flat_design.tcl]

set margin $::env(MARGIN_PS)
set delay [expr {$corner eq "FF" ? "min" : "max"}]
set listing [open $report_dir/paths.txt w]

proc top_level {pin} {
  return [expr {[string first / [get_full_name [$pin instance]]] < 0}]
}

proc partition_of {pin} {
  return [lindex [split [get_full_name $pin] /] 0]
}

# List the paths under the margin
step "paths under $margin ps of $delay slack"
set ends [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 1000 \
  -endpoint_path_count 1 -sort_by_slack]
foreach end $ends {
  set slack [format %.1f [get_property $end slack]]
  set points [get_property $end points]
  set endpoint [get_full_name [get_property $end endpoint]]

  # Each net of the path, as its driving and its loading pin with their arrivals
  set nets {}
  for {set index 1} {$index < [llength $points]} {incr index} {
    set driver [get_property [lindex $points [expr {$index - 1}]] pin]
    set load [get_property [lindex $points $index] pin]
    if {[get_property $driver direction] ne "output" || [get_property $load direction] ne "input"} {
      continue
    }
    set wire [expr {[get_property [lindex $points $index] arrival] \
      - [get_property [lindex $points [expr {$index - 1}]] arrival]}]
    lappend nets [list $driver $load $wire]
  }

  # Setup: buffer the top's net with the longest wire delay
  if {$delay eq "max"} {
    set best ""
    foreach net $nets {
      lassign $net driver load wire
      if {[top_level $driver] && [top_level $load] && ($best eq "" || $wire > [lindex $best 2])} {
        set best $net
      }
    }
    if {$best eq ""} {
      puts $listing "none $slack $endpoint"
      continue
    }
    lassign $best driver load wire
    puts $listing [format "setup %s %s %s %.1f" $slack [get_full_name $driver] [get_full_name $load] $wire]
    continue
  }

  # Hold: delay the last net that the top owns, into a partition's pin or a top register
  set chosen ""
  foreach net $nets {
    lassign $net driver load wire
    if {[top_level $driver] && [top_level $load]} {
      set chosen [list [get_full_name $driver] [get_full_name $load] -]
    } elseif {[top_level $driver]} {
      set chosen [list [get_full_name $driver] [partition_of $load] [get_full_name $load]]
    } elseif {[top_level $load]} {
      set chosen [list [partition_of $driver] [get_full_name $load] [get_full_name $driver]]
    }
  }
  if {$chosen eq ""} {
    puts $listing "none $slack $endpoint"
    continue
  }
  puts $listing "hold $slack [join $chosen { }] $endpoint"
}

# Setup slack through the pins that a hold fix would delay
if {[info exists ::env(THROUGH_LIST)] && $::env(THROUGH_LIST) ne ""} {
  set handle [open $::env(THROUGH_LIST)]
  foreach name [split [string trim [read $handle]] "\n"] {
    set found [find_timing_paths -path_delay max -through [get_pins $name] -group_path_count 1]
    if {[llength $found] == 0} {
      puts $listing "through $name unconstrained"
    } else {
      puts $listing [format "through %s %.1f" $name [get_property [lindex $found 0] slack]]
    }
  }
  close $handle
}
close $listing

# Worst slack of the corner
set worst [sta::format_time [sta::worst_slack_cmd $delay] 1]
puts [format "flat_paths %s: %d paths under %s ps, worst %s slack %s ps" $corner [llength $ends] $margin \
  [expr {$delay eq "max" ? "setup" : "hold"}] $worst]
puts "flat_paths $corner: done"
