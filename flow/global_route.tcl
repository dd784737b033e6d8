# pea_tile global routing

source flow/kit.tcl
source flow/clock_nets.tcl
set_thread_count 8

read_db build/flow/cts_repair.odb
read_slow_corner
set_dont_use $dont_use_cells
set_estimate_rc
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints constraints/func_aged.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Cell padding
# Most of the first detailed-routing pass's markers were M2 end-of-line keep-outs between the pins
# of abutting cells. One site of padding each side cut the markers of the pass's first 40% by a
# quarter in a trial, and setup at global route read 10 ps better.
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Layers
# Signals use M2 to M7 (M1 only for pin access) and M8 and M9 carry power alone. Clock nets above
# the leaf level stay on M5 to M7. The router tells them from leaf nets by their register pins.
set_routing_layers -signal M2-M7 -clock $grade(clock_layers)
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4

# Clock wires above the leaf level
# Double spacing at the minimum width. Wider wires break the technology's RECTONLY rule on M5 to M7
# at every via onto them (hundreds of markers in a first detailed route), and the kit's deck refuses
# even multiples of the minimum width there (M5.W.3 and the like).
create_ndr -name clock_wide -spacing {M5 0.048 M6 0.064 M7 0.064} -width {M5 0.024 M6 0.032 M7 0.032}
set upper_clock_nets 0
dict for {name info} [clock_tree_nets] {
  lassign $info level leaf gated
  if {$leaf} continue
  assign_ndr -ndr clock_wide -net $name
  incr upper_clock_nets
}
puts "clock nets above the leaf level: $upper_clock_nets"

# Global route
# Overflow is allowed here only so that its map can be saved and judged before the stage fails.
global_route -congestion_iterations 50 -congestion_report_file build/flow/reports/congestion.rpt \
  -allow_congestion -verbose
set overflow_lines [report_markers build/flow/reports/congestion.rpt]
puts "global route: $overflow_lines congested edges"
# Timing and slew on the routed estimate
proc report_routed_timing {stage} {
  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "%s timing (func_aged, SS): setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" \
    $stage $setup_wns $setup_tns $hold_wns]
  return $setup_wns
}
proc count_slew_misses {report} {
  report_check_types -max_slew -violators -digits 1 > $report
  set file [open $report]
  set count [regexp -all -line {\(VIOLATED\)$} [read $file]]
  close $file
  return $count
}
estimate_parasitics -global_routing
report_routed_timing "global route"
puts "global route: [count_slew_misses build/flow/reports/global_route_slew_before.rpt] pins over their slew limit"

# Slew repair on the routed estimate
# The incremental global route after a repair stops with GRT-0228, an edge usage of 65534. The
# router's 2D rip-up refunds a net with a non-default rule by a different amount than it charged,
# and the clock nets carry one, so the usage count wraps. The repaired netlist is routed again
# from the start instead. Only the new and resized cells move in the legalization.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
repair_design -slew_margin 10 -cap_margin 10
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
puts "global route repair: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added"

global_route -congestion_iterations 50 -congestion_report_file build/flow/reports/congestion.rpt \
  -allow_congestion -verbose
set overflow_lines [report_markers build/flow/reports/congestion.rpt]
puts "global route: $overflow_lines congested edges after the repair"
estimate_parasitics -global_routing
set setup_wns [report_routed_timing "repaired global route"]
puts "repaired global route: [count_slew_misses build/flow/reports/global_route_slew.rpt] pins over their slew limit"
report_placed_timing build/flow/reports/global_route_timing.rpt


write_db build/flow/global_route.odb

# Detailed routing starts only from a clean global route and a setup miss that routing can recover.
if {$overflow_lines} {
  error "global route left $overflow_lines congested edges, see build/flow/reports/congestion.rpt"
}
if {$setup_wns < -50.0} {
  error [format "setup misses by %.1f ps after global route" $setup_wns]
}
