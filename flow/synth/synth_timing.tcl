# Timing of the synthesized netlist
set root_dir [file normalize [file dirname [info script]]/../..]
set level $::env(LEVEL)
set mode $::env(MODE)
set level_dir [file normalize $::env(BUILD_DIR)]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $root_dir/flow/tools/check_constraints.tcl

# Read the SS Liberty of every flavour, standard cells first for ps and fF
suppress_msg 1212
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*]] 0]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# Read the partitions' models at the top
if {$level eq "record_parser"} {
  foreach partition {parser_lane record_queue} {
    read_liberty [file dirname $level_dir]/$partition/1_synth_model_ss.lib
  }
}

# Read the netlist and the constraints
read_verilog $level_dir/1_synth.v
link_design $level

# Carry the partitions' tied outputs to the top, since their models drop them
if {$level eq "record_parser"} {
  foreach partition {parser_lane record_queue} {
    set handle [open [file dirname $level_dir]/$partition/1_synth_tied_outputs.txt]
    set tied [read $handle]
    close $handle
    foreach instance [get_cells -filter "ref_name == $partition"] {
      foreach {pin value} $tied {
        set_logic_[expr {$value ? "one" : "zero"}] [get_pins [get_full_name $instance]/$pin]
      }
    }
  }
}
read_constraints $root_dir/flow/constraints/${level}_$mode.sdc
check_constraints

# Report the worst paths
set report $level_dir/1_synth_timing_$mode.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
puts "$level $mode: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

# Write the partition's model for the top, with the outputs that are tied
if {$level ne "record_parser" && $mode eq "func"} {
  write_timing_model -library_name ${level}_synth_ss $level_dir/1_synth_model_ss.lib
  set handle [open $level_dir/1_synth_tied_outputs.txt w]
  foreach port [all_outputs] {
    set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
      puts $handle "[get_full_name $port] $value"
    }
  }
  close $handle
}
