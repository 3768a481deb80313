# Partition views for the top

source [file dirname [info script]]/common.tcl
set corner [string toupper $::env(CORNER)]
step "views at $corner"

# Write the views of the placed partition in a session of one corner. With both
# corners loaded, the fast view gets the slow clock-to-output and hides hold.
set source_stage [env_or ABSTRACT_SOURCE 6_final]
read_db $build_dir/$source_stage.odb
read_corner_libraries $corner
if {[file exists $build_dir/$source_stage.spef]} {
  read_spef $build_dir/$source_stage.spef
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# Time the model from an SDC without driving cells, which write_timing_model
# would count into every arc
set model_sdc $build_dir/${level}_model.sdc
set source [open [env_or SDC_FUNC $root_dir/flow/constraints/${level}_func.sdc]]
set target [open $model_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target
set ::clock_tree_built 1
read_constraints $model_sdc
set_propagated_clock [all_clocks]

set suffix [string tolower $corner]
set model $build_dir/${level}_$suffix.lib
write_timing_model -library_name ${level}_$suffix $model

# Give each output that a tie cell drives, through buffers, its constant. The model leaves such
# ports without an arc, and the top then counts the registers they feed as
# unconstrained endpoints.
proc tie_value {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^TIE(HI|LO)x} $master -> tie]} {
      return [expr {($tie eq "HI") ^ $inverted}]
    }
    if {![regexp {^(BUF|INV)x} $master -> kind]} {
      return ""
    }
    set inverted [expr {$inverted ^ ($kind eq "INV")}]
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set constants {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [set value [tie_value [$bterm getNet]]] ne ""} {
    dict set constants [$bterm getName] $value
  }
}
set handle [open $model]
set text [read $handle]
close $handle
dict for {name value} $constants {
  set pattern "pin(\"$name\") \{\n      direction : output;"
  if {[string first $pattern $text] < 0} {
    error "$model has no output pin $name"
  }
  set text [string map [list $pattern "$pattern\n      function : \"$value\";"] $text]
}
# Give the view the limits of the cells behind its pins, which write_timing_model
# leaves out, so that the top's repair and its sign-off see them: each input the
# kit's 320 ps transition limit, and each output the load at which its own
# transition table reaches 320 ps. Without them the seventh pass's top drove
# 107 partition inputs at 320 to 548 ps (the scan inputs, on 64.8 fF behind a
# BUFx3) with neither its repair nor its sign-off reading a miss, and flat
# timing read the hold buffer behind u_lane0's scan_in[10] at 306 ps.
set kit_transition 320
set text [regsub -all {(pin\("[^"]+"\) \{\n      direction : input;\n)} $text "\\1      max_transition : $kit_transition;\n"]
proc load_at_transition {block limit} {
  set loads ""
  set worst ""
  foreach {-> kind index values} [regexp -all -inline {(rise|fall)_transition\(template_[0-9]+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)} $block] {
    set index [lmap value [split $index ,] {string trim $value}]
    set values [lmap value [split $values ,] {string trim $value}]
    set reach [lindex $index end]
    for {set i 1} {$i < [llength $values]} {incr i} {
      if {[lindex $values $i] >= $limit} {
        set x0 [lindex $index [expr {$i - 1}]]
        set x1 [lindex $index $i]
        set y0 [lindex $values [expr {$i - 1}]]
        set y1 [lindex $values $i]
        set reach [expr {$x0 + ($x1 - $x0) * ($limit - $y0) / ($y1 - $y0)}]
        break
      }
    }
    if {$worst eq "" || $reach < $worst} {
      set worst $reach
    }
  }
  return $worst
}
set limited 0
set result ""
set rest $text
while {[regexp -indices {pin\("[^"]+"\) \{\n      direction : output;\n} $rest found]} {
  lassign $found first last
  append result [string range $rest 0 $last]
  set rest [string range $rest [expr {$last + 1}] end]
  # The pin's own text runs to the next pin or bus
  set end [string length $rest]
  foreach marker {"    pin(" "    bus("} {
    set at [string first $marker $rest]
    if {$at >= 0 && $at < $end} {
      set end $at
    }
  }
  set load [load_at_transition [string range $rest 0 [expr {$end - 1}]] $kit_transition]
  if {$load ne ""} {
    append result [format "      max_capacitance : %.4f;\n" $load]
    incr limited
  }
}
set text "$result$rest"
puts "view limits: max_transition $kit_transition ps on each input, max_capacitance on $limited outputs"

set open_outputs [regexp -all -inline {pin\("[^"]+"\) \{\n      direction : output;\n      capacitance : [0-9.]+;\n    \}} $text]
if {[llength $open_outputs] > 0} {
  error "$model has outputs without an arc or a constant: [lindex $open_outputs 0]"
}
set handle [open $model w]
puts -nonewline $handle $text
close $handle
puts "wrote $model, [dict size $constants] constant outputs"

# Write the abstract once, from the slow session
if {$corner eq "SS"} {
  # Cut each supply pin into pieces one strap pitch long. The top's drop analysis
  # draws a partition's current at the middle of each pin shape, and with pins of
  # full length it put the queue's whole current at mid-height (18.8% drop).
  set piece [ord::microns_to_dbu $strap_pitch]
  foreach name {VDD VSS} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set count 0
    foreach bpin [$bterm getBPins] {
      set boxes [lmap box [$bpin getBoxes] {list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        for {set y $y0} {$y < $y1} {incr y $piece} {
          odb::dbBox_create $bpin $layer $x0 $y $x1 [expr {min($y + $piece, $y1)}]
          incr count
        }
      }
      $bpin setPlacementStatus $status
    }
    puts "$name pin cut into $count pieces"
  }
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
  puts "wrote $build_dir/$level.lef"
}
