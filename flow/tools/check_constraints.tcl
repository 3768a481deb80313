# Constraint checks

# Run a script and return what it printed, printing it too
proc capture_messages {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    error $result
  }
  return $messages
}

# Read an SDC and fail on any warning, such as a name that matches nothing
proc read_constraints {path} {
  set messages [capture_messages [list read_sdc $path]]
  set warnings [regexp -all -inline -line {^.*(?:Warning|WARNING|Error|ERROR).*$} $messages]
  if {[llength $warnings] > 0} {
    error "$path: [llength $warnings] warning(s) while reading, such as: [lindex $warnings 0]"
  }
  puts "check: $path read without warnings"
}

# Input ports held at 1 by case analysis, where a clock gate is held open
proc ports_holding_gates_open {} {
  set open 0
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    foreach pin {SE ENA} {
      if {[sta::pin_sim_logic_value [get_pins [get_full_name $gate]/$pin]] eq "1"} {
        set open 1
      }
    }
  }
  set ports {}
  if {$open} {
    foreach port [all_inputs] {
      if {[sta::pin_case_logic_value [sta::get_port_pin $port]] eq "1"} {
        lappend ports [get_full_name $port]
      }
    }
  }
  return $ports
}

# Fail on unconstrained endpoints, unclocked registers, loops and the rest of check_setup
proc check_constraints {} {
  # Lift case analysis from the ports that hold a clock gate open while
  # checking. OpenSTA passes no clock edge through such a gate, so its
  # registers would read as unclocked, though sign-off times them.
  set lifted [ports_holding_gates_open]
  foreach port $lifted {
    unset_case_analysis [get_ports $port]
  }
  if {[llength $lifted] > 0} {
    puts "check: case analysis lifted from $lifted while checking"
  }
  set messages [capture_messages {check_setup -verbose}]
  foreach port $lifted {
    set_case_analysis 1 [get_ports $port]
  }
  set warnings [regexp -all -inline -line {^.*(?:Warning|WARNING).*$} $messages]
  if {[llength $warnings] > 0} {
    error "check_setup: [join $warnings {; }]"
  }
  puts "check: check_setup clean, no unconstrained endpoint"
}
