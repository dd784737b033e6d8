# Release 1.3 ECO, last step: fill, final database, netlist and GDS, as in the flow's finish

source flow/kit.tcl
set_thread_count 8

read_db build/eco1/flow/clock_reroute.odb

set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

write_db build/eco1/flow/final.odb
write_verilog -remove_cells $fillers build/eco1/flow/final.v
write_def build/eco1/flow/final.def

set status [catch {exec $env(PYTHON_EXE) flow/stream_gds.py build/eco1/flow/final.def build/eco1/flow/final.gds \
  >@ stdout 2>@ stderr} message]
if {$status} {
  error "GDS stream failed: $message"
}
puts "wrote build/eco1/flow/final.odb, final.v, final.def and final.gds"
