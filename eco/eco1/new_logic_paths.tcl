# Worst setup path through the ECO's new cells at SS in func_aged, on a database and its extraction
# (DATABASE, SPEF, REPORT), for the run record. ECO names the ECO (eco1 by default).

source flow/kit.tcl
set eco [expr {[info exists env(ECO)] ? $env(ECO) : "eco1"}]

read_db $env(DATABASE)
read_slow_corner
read_spef $env(SPEF)
set ::clock_tree_built 1
read_constraints constraints/func_aged.sdc
read_constraints eco/eco1/round.sdc
set_propagated_clock [all_clocks]

set new_cells [get_cells -hierarchical *${eco}_*]
if {![llength $new_cells]} {
  error "new logic paths: no ECO cell in $env(DATABASE)"
}
set paths [find_timing_paths -through $new_cells -path_delay max -group_path_count 1]
if {![llength $paths]} {
  error "new logic paths: no path through the new cells"
}
set slack [get_property [lindex $paths 0] slack]
report_checks -through $new_cells -path_delay max -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $env(REPORT)
puts [format "new logic paths: worst setup slack through %d new cells %.1f ps (%s)" [llength $new_cells] \
  $slack $env(DATABASE)]
