# Extraction of a routed stage, in a session of its own
#
# Writes STAGE.spef beside STAGE.odb. Extraction drops the router's patches from
# the database in memory, so a stage that goes on to be saved reads the SPEF
# from here instead of extracting in its own session.

source [file dirname [info script]]/common.tcl
set stage $::env(STAGE)
read_db $build_dir/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
puts "wrote $build_dir/$stage.spef"
