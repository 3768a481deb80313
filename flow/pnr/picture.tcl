# Dump a placed or routed level for its picture (PICTURE_STAGE, 4_place unless set)

source [file dirname [info script]]/common.tcl
set stage [env_or PICTURE_STAGE 4_place]
read_db $build_dir/$stage.odb
set block [ord::get_db_block]

# Write the die, then one box a line: macros, standard cells and pins
set handle [open $build_dir/${stage}_boxes.txt w]
set die [$block getDieArea]
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  } else {
    set kind cell
  }
  puts $handle "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $handle "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $handle
puts "wrote $build_dir/${stage}_boxes.txt"
