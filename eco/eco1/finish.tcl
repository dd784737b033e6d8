# ECO, last step: fill, final database, netlist and GDS, as in the flow's finish
# ECO names the ECO (eco1, release 1.3's, by default); its files lie under build/ECO/.

source flow/kit.tcl
set_thread_count 8
set eco [expr {[info exists env(ECO)] ? $env(ECO) : "eco1"}]

read_db build/$eco/flow/clock_reroute.odb

set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

write_db build/$eco/flow/final.odb
write_verilog -remove_cells $fillers build/$eco/flow/final.v
write_def build/$eco/flow/final.def

set status [catch {exec $env(PYTHON_EXE) flow/stream_gds.py build/$eco/flow/final.def build/$eco/flow/final.gds \
  >@ stdout 2>@ stderr} message]
if {$status} {
  error "GDS stream failed: $message"
}
puts "wrote build/$eco/flow/final.odb, final.v, final.def and final.gds"
