# Dump a placed level for its picture

source [file dirname [info script]]/common.tcl
read_db $build_dir/4_place.odb
set block [ord::get_db_block]

# Write the die, then one box a line: macros, standard cells and pins
set handle [open $build_dir/4_place_boxes.txt w]
set die [$block getDieArea]
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* [[$inst getMaster] getName]]} {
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
puts "wrote $build_dir/4_place_boxes.txt"
