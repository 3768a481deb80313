# Synthesis of one level
yosys -import

set start_time [clock seconds]
set level $::env(LEVEL)
set out_dir [file normalize $::env(OUT_DIR)]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir/lib

# Unpack the SS Liberty, since ABC reads no compressed files
proc unpack {path} {
  set target $::out_dir/lib/[file tail [regsub {\.gz$} $path ""]]
  if {[string match *.gz $path]} {
    exec gzip -dc $path > $target
  } else {
    file copy -force $path $target
  }
  return $target
}

# Map flops to LVT and logic to LVT and SLVT. With LVT alone the locator
# loop kept 85 ps at synthesis, and ABC picks SLVT only where a path needs it.
# RVT is left to leakage recovery after placement.
# Keep the groups in this order: ABC crashed (status B) with INVBUF first.
set logic_libs {}
foreach vt {LVT SLVT} {
  foreach group [list AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120] {
    lappend logic_libs [unpack $lib_dir/asap7sc7p5t_$group.lib.gz]
  }
}
set flop_lib [unpack $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]

# Read the RVT sequential cells too, for the clock gate that the RTL names
set gate_lib [unpack $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib]
set all_libs [concat $logic_libs [list $flop_lib $gate_lib] $macro_libs]

# Leave out the thin cells and those without a scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Read cells as black boxes
foreach lib $all_libs {
  read_liberty -lib -overwrite $lib
}

# Read the RTL, partitions as their ports only
set partitions [string trim $::env(BLACKBOXES)]
set slang_args [list --top $level --ignore-assertions -j $::env(THREADS)]
foreach module $partitions {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $level

# Elaborate and optimise
synth -top $level -flatten -noabc -run :fine
opt -full
synth -top $level -flatten -noabc -extra-map +/choices/kogge-stone.v -run fine:check
chformal -remove
delete t:\$print

# Name each flop after its RTL register bit
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
opt_clean -purge

# Map flops to DFFHQNx1, synchronous resets becoming logic
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Map logic for delay
set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
set abc_args {}
foreach lib $logic_libs {
  lappend abc_args -liberty $lib
}
lappend abc_args -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
setundef -zero
abc -script [file normalize [file dirname [info script]]]/abc.script -D $::env(ABC_DELAY_PS) \
  -constr $constraint_file {*}$abc_args
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Drop the partitions' parameters, which netlist readers refuse
foreach partition $partitions {
  set text [tee -q -s result.string dump t:$partition]
  foreach {line name} [regexp -all -inline -line {^\s*parameter\s+\\(\S+)} $text] {
    setparam -unset $name t:$partition
  }
}

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

# Count cells
set stat_args {}
foreach lib $all_libs {
  lappend stat_args -liberty $lib
}
set stat_text [tee -q -s result.string stat {*}$stat_args]
array set count {total 0 L 0 R 0 SL 0 macro 0 partition 0 flop 0 gate 0 buffer 0 inverter 0 tie 0}
foreach line [split $stat_text "\n"] {
  if {![regexp {^\s+(\d+)\s+\S+\s+(\S+)$} $line -> number cell] || $cell in {wires ports cells}} {
    continue
  }
  if {$cell in $partitions} {
    incr count(partition) $number
    continue
  }
  incr count(total) $number
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> vt]} {
    incr count($vt) $number
  } else {
    incr count(macro) $number
  }
  switch -glob $cell {
    DFF* { incr count(flop) $number }
    ICG* { incr count(gate) $number }
    BUF* { incr count(buffer) $number }
    INV* { incr count(inverter) $number }
    TIE* { incr count(tie) $number }
  }
}

# Write the count against the plan
proc share {part whole} {
  return [format "%.1f %%" [expr {$whole ? 100.0 * $part / $whole : 0}]]
}
set plan $::env(PLAN_CELLS)
set standard [expr {$count(total) - $count(macro)}]
set handle [open $out_dir/1_synth_stat.txt w]
puts $handle "Synthesis of $level at SS, 0.63 V, 100 C\n"
puts $handle [format "%-34s %8d" "Cells, macros included" $count(total)]
puts $handle [format "%-34s %8d   %+.1f %% against the plan" "Plan" $plan [expr {100.0 * ($count(total) - $plan) / $plan}]]
puts $handle [format "%-34s %8d" "Cells without buffers and ties" [expr {$count(total) - $count(buffer) - $count(tie)}]]
puts $handle [format "%-34s %8d" "Flip-flops" $count(flop)]
puts $handle [format "%-34s %8d" "Clock gates" $count(gate)]
puts $handle [format "%-34s %8d" "Buffers" $count(buffer)]
puts $handle [format "%-34s %8d" "Inverters" $count(inverter)]
puts $handle [format "%-34s %8d" "Macros" $count(macro)]
puts $handle [format "%-34s %8d" "Partitions, not counted above" $count(partition)]
puts $handle [format "%-34s %8d   %s" "LVT" $count(L) [share $count(L) $standard]]
puts $handle [format "%-34s %8d   %s" "RVT" $count(R) [share $count(R) $standard]]
puts $handle [format "%-34s %8d   %s" "SLVT" $count(SL) [share $count(SL) $standard]]
puts $handle [format "%-34s %8d s" "Run time" [expr {[clock seconds] - $start_time}]]
puts $handle "\n$stat_text"
close $handle
puts "synth $level: $count(total) cells, plan $plan"
