# Cell utilization, added cells, signal pins and router markers per square
# bin of a revision B lane database, against its base. A probe for the run
# records, outside the build and CI:
#   env ODB=<stage's eco_placed.odb> BASE=<base 6_final.odb> BIN=5.4 [SORT=1|2]
#     [DRC=<router report>] [BOXES=<file>] openroad -no_init -no_splash -exit eco/revision_b_density.tcl
# BOXES writes the die, macros and cells for flow/pnr/picture.py, the cells
# that the base lacks as kind "new".
# Utilization counts the area of core cells other than fill, decap and taps
# over the bin's area. SORT picks the column to rank by (1 utilization,
# 2 added cells).
set bin [expr {$::env(BIN)}]
read_db $::env(BASE)
set base_block [ord::get_db_block]
set base_names [dict create]
foreach inst [$base_block getInsts] { dict set base_names [$inst getName] 1 }
set db2 [odb::dbDatabase_create]
odb::read_db $db2 $::env(ODB)
set block [[$db2 getChip] getBlock]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set nx [expr {int(ceil(double([$die xMax]) / $dbu / $bin))}]
set ny [expr {int(ceil(double([$die yMax]) / $dbu / $bin))}]
array set area {}; array set added {}; array set pins {}; array set viol {}
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[$m getType] ne "CORE" && ![string match "CORE*" [$m getType]]} continue
  if {[string match "*FILLER*" [$m getName]] || [string match "*DECAP*" [$m getName]] || [string match "TAP*" [$m getName]]} continue
  lassign [$inst getLocation] x y
  set k [expr {int($x / $dbu / $bin)}],[expr {int($y / $dbu / $bin)}]
  set a [expr {double([$m getWidth]) * [$m getHeight] / $dbu / $dbu}]
  set area($k) [expr {[info exists area($k)] ? $area($k) + $a : $a}]
  if {![dict exists $base_names [$inst getName]]} { incr added($k) }
  foreach it [$inst getITerms] { if {[$it getNet] ne "NULL" && [[$it getNet] getSigType] eq "SIGNAL"} { incr pins($k) } }
}
if {[info exists ::env(BOXES)]} {
  set out [open $::env(BOXES) w]
  puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      set kind macro
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    } elseif {![dict exists $base_names [$inst getName]]} {
      set kind new
    } else {
      set kind cell
    }
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  close $out
}
if {[info exists ::env(DRC)]} {
  if {![file exists $::env(DRC)]} {
    error "no router report $::env(DRC)"
  }
  set fh [open $::env(DRC)]
  set text [read $fh]; close $fh
  foreach {-> x0 y0} [regexp -all -inline {bounds : \( ([0-9.]+), ([0-9.]+) \)} $text] {
    set k [expr {int($x0 / $bin)}],[expr {int($y0 / $bin)}]
    incr viol($k)
  }
}
set rows {}
foreach k [array names area] {
  lassign [split $k ,] i j
  set u [expr {$area($k) / ($bin * $bin)}]
  lappend rows [list $k $u [expr {[info exists added($k)] ? $added($k) : 0}] [expr {[info exists pins($k)] ? $pins($k) : 0}] [expr {[info exists viol($k)] ? $viol($k) : 0}]]
}
set total_viol 0; foreach k [array names viol] { incr total_viol $viol($k) }
puts "bins ${bin} um: [llength $rows], violations read: $total_viol"
puts "bin (x,y um)    util  added  pins  viol"
foreach r [lrange [lsort -real -decreasing -index [expr {[info exists ::env(SORT)] ? $::env(SORT) : 1}] $rows] 0 24] {
  lassign $r k u a p v
  lassign [split $k ,] i j
  puts [format "%6.1f,%6.1f  %5.2f  %5d  %5d  %5d" [expr {$i*$bin}] [expr {$j*$bin}] $u $a $p $v]
}
# Overall utilization, bins with added cells vs. without
foreach set {with without} { set s($set) 0.0; set n($set) 0 }
foreach r $rows { lassign $r k u a p v; set set [expr {$a > 0 ? "with" : "without"}]; set s($set) [expr {$s($set)+$u}]; incr n($set) }
foreach set {with without} { if {$n($set)} { puts [format "bins %s added cells: %d, mean util %.2f" $set $n($set) [expr {$s($set)/$n($set)}]] } }
