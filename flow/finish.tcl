# pea_tile fill, final database, netlist and GDS

source flow/kit.tcl
set_thread_count 8

read_db build/flow/vt_recover.odb

# Fill
# Plain fillers only, since decap cells placed after routing can break spacing to the wires. Each
# threshold voltage has its own implant, so a gap takes the filler of its neighbours' flavour.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

write_db build/flow/final.odb
write_verilog -remove_cells $fillers build/flow/final.v
write_def build/flow/final.def

# GDS
# KLayout merges the cells' layout into the DEF. The SRAMs have no layout and stay black boxes.
set status [catch {exec $env(PYTHON_EXE) flow/stream_gds.py build/flow/final.def build/flow/final.gds \
  >@ stdout 2>@ stderr} message]
if {$status} {
  error "GDS stream failed: $message"
}
