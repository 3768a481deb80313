# Static IR drop of each level against its share

package require json

proc entry {dictionary args} {
  if {[dict exists $dictionary {*}$args]} {
    return [dict get $dictionary {*}$args]
  }
  return ""
}

set failures {}
set worst_partition 0.0
if {[llength $argv] == 0 || [llength $argv] % 3} {
  lappend failures "give LEVEL OUT SHARE for each level"
}

foreach {level out share} $argv {
  set path $out/report.json
  puts "ir_split: reading $path"
  if {![file readable $path]} {
    lappend failures "$level: no $path"
    continue
  }
  set handle [open $path]
  set report [json::json2dict [read $handle]]
  close $handle

  # Accept a revision's own run of the level, named LEVEL-REVISION
  set name [entry $report name]
  if {$name ne $level && ![regexp "^[string map {. \\.} $level]-\\w+\$" $name]} {
    lappend failures "$level: $path is a report of '[entry $report name]'"
    continue
  }

  # Take the figure of the ir check, which is the worst rail
  set drop [entry $report checks ir figures ir_drop_pct value]
  if {$drop eq ""} {
    set drop [entry $report figures ir_drop_pct]
  }
  if {![string is double -strict $drop]} {
    lappend failures "$level: no ir_drop_pct in $path"
    continue
  }
  foreach item [entry $report checks ir items] {
    puts "ir_split: $level [entry $item name]: [entry $item text]"
  }

  puts [format "ir_split: %-14s %.3f %% against a share of %s %%" $level $drop $share]
  if {$drop > $share} {
    lappend failures [format "%s drops %.3f %%, over its share of %s %%" $level $drop $share]
  }
  if {$level eq "record_parser"} {
    set top_drop $drop
  } else {
    set worst_partition [expr {max($worst_partition, $drop)}]
  }
}

# Add the top to the worst partition
if {[info exists top_drop]} {
  puts [format "ir_split: bump to cell %.3f %% at worst" [expr {$worst_partition + $top_drop}]]
}

foreach failure $failures {
  puts "ir_split: $failure"
}
if {[llength $failures] > 0} {
  puts "ir_split: FAIL"
  exit 1
}
puts "ir_split: PASS"
