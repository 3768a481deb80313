# Record parser top, scan shift

# Shift clocks
# The tester drives both clocks from one source in shift, so they are timed
# together here and each chain may end on a port of either clock.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 32 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]

# Hold scan shift and test mode on while shifting, and both resets off
set_case_analysis 1 [get_ports {scan_enable test_mode core_rst_n apb_rst_n}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Every port at 3 ns from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# The last two chains hold the apb_clk flops, so their ends are timed on apb_clk
set chain_count [llength [get_ports {scan_in[*]}]]
set core_scan {}
set apb_scan {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set ends [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
  if {$chain < $chain_count - 2} {
    lappend core_scan {*}$ends
  } else {
    lappend apb_scan {*}$ends
  }
}

# Core ports
set core_inputs [get_ports {core_rst_n rx*_valid rx*_data[*] rx*_sop rx*_eop rx*_conn[*] rx*_seq[*] rx*_len[*] rx*_csum_ok pay*_ready desc_ready scan_enable test_mode}]
set core_scan_in [get_ports [lsearch -all -inline $core_scan scan_in*]]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_input_delay {*}$core_outside -max 3000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set core_outputs [get_ports {rx*_ready pay*_valid pay*_data[*] pay*_sop pay*_eop pay*_bytes[*] pay*_conn[*] pay*_parsed pay*_first_byte[*] pay*_mark[*] desc_valid desc_data[*]}]
set core_scan_out [get_ports [lsearch -all -inline $core_scan scan_out*]]
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_output_delay {*}$core_outside -max 3000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# APB ports
set apb_inputs [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_scan_in [get_ports [lsearch -all -inline $apb_scan scan_in*]]
set_input_delay {*}$apb_outside -max 3000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_input_delay {*}$apb_outside -max 3000 $apb_scan_in
set_input_delay {*}$apb_outside -min 0 $apb_scan_in
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set apb_scan_out [get_ports [lsearch -all -inline $apb_scan scan_out*]]
set_output_delay {*}$apb_outside -max 3000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs
set_output_delay {*}$apb_outside -max 3000 $apb_scan_out
set_output_delay {*}$apb_outside -min 0 $apb_scan_out

# Paths between the clocks
# Every chain holds flops of one clock, so no scan path crosses between them,
# and a scan flop's data pin captures nothing while scan_enable is high. The
# crossings keep the functional mode's bound and have no hold relation.
set_max_delay 1066.6 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk] \
  -comment "shift: APB to core crossings, held to one core period as in the functional mode"
set_max_delay 1066.6 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk] \
  -comment "shift: core to APB crossings, held to one core period as in the functional mode"
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk] \
  -comment "shift: no chain crosses from APB to core, data pins do not capture"
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk] \
  -comment "shift: no chain crosses from core to APB, data pins do not capture"
