# Logical netlist of one level for flat timing

read_db $::env(ODB)
if {[[ord::get_db] hasHierarchy]} {
  error "[$::env(ODB)] holds a hierarchy, and flat timing reads a flat netlist"
}

# Leave out cells without signal pins, which have no timing view
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
  set signals 0
  foreach mterm [$master getMTerms] {
    incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
puts "wrote $::env(NETLIST) without [llength $physical] physical cells"
