# Release 1.4 ECO, steps 1 and 2: the core reset's mask put on pix_ready in release 1.3's final
# database and legalized with every start cell locked (insert.odb), then the nets whose pins changed
# routed again (route.odb)

source flow/kit.tcl
source flow/via_keepouts.tcl
set_thread_count 14

read_db build/eco1/flow/final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
remove_fillers
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}

# The incremental global route starts from the guides of release 1.3's last repair round, which
# cover every net, so that the changed nets see the others' demand.
set start_guide $env(START_GUIDE)
read_guides $start_guide
if {![grt::have_routes]} {
  error "$start_guide holds no global route"
}
global_route -start_incremental

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The port and the net that drives it
# pix_ready leaves through its port buffer, whose input carries the loader's ready register.
set port [$block findBTerm pix_ready]
if {$port eq "NULL"} {
  error "ECO insert: no port pix_ready"
}
set port_buffer [[[$port getNet] getFirstOutput] getInst]
if {![string match BUF* [[$port_buffer getMaster] getName]]} {
  error "ECO insert: pix_ready is driven by [$port_buffer getName], not by a port buffer"
}
set ready_net [[$port_buffer findITerm A] getNet]
puts "ECO insert: pix_ready leaves through [$port_buffer getName], fed by [$ready_net getName]"

# The core reset at its source
# The tap is the net that the synchronizer's test-mode gate drives, ahead of the repeaters and the
# tree: a leaf of the tree arrives about 520 ps after the clock, which leaves no room in the port's
# budget.
set reset_net [$block findNet core_rst]
if {$reset_net eq "NULL"} {
  error "ECO insert: no net core_rst"
}
set tap $reset_net
while 1 {
  set driver [$tap getFirstOutput]
  if {$driver eq "NULL"} {
    error "ECO insert: the core reset has no driving cell"
  }
  set source [$driver getInst]
  if {![string match BUF* [[$source getMaster] getName]]} break
  set tap [[$source findITerm A] getNet]
}
if {![string match u_clock_reset/* [$source getName]]} {
  error "ECO insert: the core reset's source [$source getName] is not in u_clock_reset"
}
puts "ECO insert: core reset tapped at [$tap getName], driven by [$source getName]"

# New cells
# An odd chain of inverters carries the reset from the tap to the gate beside the port buffer, one
# about every 40 um, so its end is the reset's complement and the gate is an AND. The first stands
# beside the tap's driver, a weak gate that already drives the tree.
lassign [centre $source] tap_x tap_y
lassign [centre $port_buffer] gate_x gate_y
set distance [expr {(abs($gate_x - $tap_x) + abs($gate_y - $tap_y)) / double($dbu)}]
set stages [expr {max(1, int(ceil($distance / 40.0)))}]
if {$stages % 2 == 0} {
  incr stages
}
set inverter [$db findMaster INVx4_ASAP7_75t_SL]
set and_gate [$db findMaster AND2x2_ASAP7_75t_SL]
set new_cells {}
set places {}
set input $tap
for {set stage 0} {$stage < $stages} {incr stage} {
  set name u_loader/eco2_reset_repeater$stage
  set inst [odb::dbInst_create $block $inverter $name]
  set output [odb::dbNet_create $block u_loader/eco2_reset_net$stage]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set fraction [expr {double($stage) / $stages}]
  dict set places $name [list [expr {round($tap_x + $fraction * ($gate_x - $tap_x))}] \
    [expr {round($tap_y + $fraction * ($gate_y - $tap_y))}]]
  dict set new_cells $name $inst
  set input $output
}
set gate [odb::dbInst_create $block $and_gate u_loader/eco2_ready_gate]
set gated [odb::dbNet_create $block u_loader/eco2_ready_net]
[$gate findITerm A] connect $ready_net
[$gate findITerm B] connect $input
[$gate findITerm Y] connect $gated
set buffer_input [$port_buffer findITerm A]
$buffer_input disconnect
$buffer_input connect $gated
dict set places u_loader/eco2_ready_gate [list $gate_x $gate_y]
dict set new_cells u_loader/eco2_ready_gate $gate
puts [format "ECO insert: %d inverters over %.1f um and one AND gate, %d cells" $stages $distance [dict size $new_cells]]

# Start places on the site grid of the rows
set first_row [lindex [$block getRows] 0]
lassign [$first_row getOrigin] row_x row_y
set site_width [[$first_row getSite] getWidth]
set site_height [[$first_row getSite] getHeight]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set row_x [expr {min($row_x, $x)}]
  set row_y [expr {min($row_y, $y)}]
}
dict for {name inst} $new_cells {
  lassign [dict get $places $name] x y
  set x [expr {$x - [[$inst getMaster] getWidth] / 2 - $row_x}]
  set y [expr {$y - [[$inst getMaster] getHeight] / 2 - $row_y}]
  $inst setLocation [expr {$row_x + round(double($x) / $site_width) * $site_width}] \
    [expr {$row_y + round(double($y) / $site_height) * $site_height}]
  $inst setPlacementStatus PLACED
}

# Legalization with every start cell locked
set unlocked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
# New cells keep a site free on each side for pin access, as in the flow's timing ECO.
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
check_supplies

set worst 0.0
dict for {name inst} $new_cells {
  lassign [dict get $places $name] x y
  lassign [centre $inst] cx cy
  set worst [expr {max($worst, (abs($cx - $x) + abs($cy - $y)) / double($dbu))}]
}
puts [format "ECO insert: new cells legalized at most %.2f um from their start places" $worst]
write_db build/eco2/flow/insert.odb

# Routing of the nets whose pins changed
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
    dict set changed $name $net
  }
}
# The ready net keeps its pin count, since the gate takes the port buffer's place on it.
foreach inst [dict values $new_cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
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
puts "ECO route: [dict size $changed] nets with changed pins, $unwired wires removed: [lsort [dict keys $changed]]"
global_route -end_incremental -congestion_report_file build/eco2/flow/reports/congestion_route.rpt
write_guides build/eco2/flow/tmp/route.guide

set_routing_layers -signal M2-M7 -clock M5-M7
set keepouts [add_via_keepouts]
file delete build/eco2/flow/reports/route_drc.rpt
detailed_route -output_drc build/eco2/flow/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
remove_via_keepouts $keepouts
puts "ECO route: [report_markers build/eco2/flow/reports/route_drc.rpt] violations"
write_db build/eco2/flow/route.odb

# Parasitics for the repair, written after the database, since extraction drops the router's patches
read_slow_corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/eco2/flow/tmp/route.spef
