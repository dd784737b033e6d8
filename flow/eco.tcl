# pea_tile timing ECO on the routed database: setup at SS, hold at SS and FF, on extracted parasitics

source flow/kit.tcl
source flow/clock_nets.tcl
set_thread_count 14

read_db build/flow/route.odb
read_two_corners
set_dont_use $dont_use_cells
set_estimate_rc
set block [ord::get_db_block]

# Extracted parasitics, one set for both corners
# They come from a session of their own (flow/extract.tcl), because extract_parasitics drops the
# router's patches from the database, and the routing below then finds broken nets.
foreach corner {slow fast} {
  read_spef -corner $corner build/flow/tmp/route.spef
}

set ::clock_tree_built 1
read_constraints constraints/func_aged.sdc
set_propagated_clock [all_clocks]

report_corner_slacks "routed"

# Cells and connections before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}

# Repair
# Margins are small because the slacks are read on extracted wires. Only the changed nets lose
# their wires, and the rest of the routing stays as it is. The layer adjustments of the global
# route are not set again, since the incremental route underflowed with them.
global_route -start_incremental

# Slew on extracted wires
# The first sign-off run found 603 pins over 100 ps at SS, most on window-feed nets whose routes
# came out longer than their placement estimate, and 42 clock pins over 60 ps behind long clock
# wires. repair_design estimates the nets that it changes, which is close enough for a slew repair.
# scan_en and test_mode are constant under the functional case analysis, so repair_design leaves
# their nets alone, while the shift modes judge their slew too. The case analysis is lifted for
# the repair. The global route estimate of the first scripted-tree run left the test-mode select
# of the core reset at 196 ps and three scan_en tree buffers at up to 105 ps.
repair_clock_nets
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]

repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5 -allow_setup_violations
set held [hold_clock_cells]
set_placement_padding -global -left 1 -right 1
detailed_placement
release_clock_cells $held
check_placement -verbose
global_connect
check_supplies

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
    dict set changed $name $net
  }
}
set unwired 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "eco: [dict size $changed] changed nets, $unwired wires removed"
global_route -end_incremental -congestion_report_file build/flow/reports/congestion_eco.rpt

# Routing of the changed nets, and of what detailed routing left
set drc_count [report_markers build/flow/reports/route_drc.rpt]
if {[dict size $changed] || $drc_count} {
  set_routing_layers -signal M2-M7 -clock M5-M7
  file delete build/flow/reports/eco_drc.rpt
  detailed_route -output_drc build/flow/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
  set drc_count [report_markers build/flow/reports/eco_drc.rpt]
}
puts "eco detailed route: $drc_count violations"

# Violations left here are judged by sign-off's DRC on the GDS. The database is written before
# the extraction below, which drops the router's patches.
write_db build/flow/eco.odb

# Timing after the ECO
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/flow/tmp/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner build/flow/tmp/eco.spef
}
report_corner_slacks "after eco"
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > build/flow/reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -scenes fast -digits 1 > build/flow/reports/eco_hold_fast.rpt
