# Extracted parasitics of the hand-off database, in a session of its own like the flow's extraction

source flow/kit.tcl

set database [expr {[info exists env(DATABASE)] ? $env(DATABASE) : "build/flow/final.odb"}]
set output_file $env(OUTPUT)

read_db $database
read_slow_corner

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {!$routed} {
  error "$database has no routed signal wires to extract"
}

# The kit has one extraction model, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir [file dirname $output_file]
write_spef $output_file
puts "wrote $output_file ($routed routed nets)"
