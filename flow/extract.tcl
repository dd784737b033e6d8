# Extracted parasitics of the routed database for the ECO, in a session of their own

source flow/kit.tcl
set_thread_count 8

set stage $env(STAGE)
read_db build/flow/$stage.odb
read_slow_corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir build/flow/tmp
write_spef build/flow/tmp/$stage.spef
puts "wrote build/flow/tmp/$stage.spef"
