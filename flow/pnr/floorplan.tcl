# Floorplan stage

source [file dirname [info script]]/common.tcl
source $flow_dir/scan.tcl
step "floorplan"

# Read the synthesized netlist
read_physical
read_verilog [env_or NETLIST $build_dir/1_synth.v]
link_design $level
set block [ord::get_db_block]

# Swap functional flops to scan flops before sizing, so the outline sees the scan area
set synth_area [instance_area $block 0]
swap_scan_flops $block
set cell_area [instance_area $block 0]
set macro_area [instance_area $block 1]
puts [format "synthesized cell area %.1f um2, with scan flops %.1f um2, macros %.1f um2" \
  $synth_area $cell_area $macro_area]

# Outline and macros of this level
source $flow_dir/$level.tcl

set core [$block getCoreArea]
set core_area_um2 [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set die [$block getDieArea]
puts [format "die %.3f x %.3f um, core %.1f um2, starting utilization %.1f%%" \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
  $core_area_um2 [expr {100.0 * ($cell_area + $macro_area) / $core_area_um2}]]

# Taps every 25 um, below the 30 um rule, and rows kept clear around macros
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y

# Lock the macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

check_macros
save_stage 2_floorplan.odb
