# pea_tile detailed routing

source flow/kit.tcl
source flow/via_keepouts.tcl
# Detailed routing takes most of the run, so it gets all but one core of the 15-core host.
set_thread_count 14

# The clock nets above the leaf level are routed already (flow/clock_route.tcl). Their wires stay,
# and the guides of the global route come back for every other net.
read_db build/flow/clock_route_2.odb
read_guides build/flow/tmp/global_route.guide
if {![grt::have_routes]} {
  error "build/flow/tmp/global_route.guide holds no global route"
}

set_routing_layers -signal M2-M7 -clock M5-M7
set keepouts [add_via_keepouts]
detailed_route -output_drc build/flow/reports/route_drc.rpt -output_maze build/flow/logs/route_maze.log \
  -droute_end_iter 64 -verbose 1
remove_via_keepouts $keepouts

# Antennas
# The technology LEF gives ASAP7 no antenna rules, so this is expected to find nothing.
check_antennas -report_file build/flow/reports/route_antennas.rpt

set drc_count [report_markers build/flow/reports/route_drc.rpt]
puts "detailed route: $drc_count violations"

# Violations left here go on to the ECO stage, which routes again, and then to sign-off's DRC.
write_db build/flow/route.odb
