# Release 1.3 ECO, step 3: timing repair on the paths through the new logic, on extracted wires
# Start cells change flavour only, which keeps their place and wires. New cells may be sized and
# buffered, and only they move.

source flow/kit.tcl
source flow/clock_nets.tcl
source flow/via_keepouts.tcl
set_thread_count 14

set round $env(ROUND)
set stages {1 {route repair_1} 2 {repair_1 repair}}
if {![dict exists $stages $round]} {
  error "ROUND must be 1 or 2, not $round"
}
lassign [dict get $stages $round] input output

read_db build/eco1/flow/$input.odb
read_two_corners
set_dont_use $dont_use_cells
set_estimate_rc
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner build/eco1/flow/tmp/$input.spef
}

set ::clock_tree_built 1
read_constraints constraints/func_aged.sdc
read_constraints eco/eco1/round.sdc
set_propagated_clock [all_clocks]

# AXI input hold as the shift modes count it, as in the flow's timing ECO
source /opt/signoff/sdc.tcl
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready
                           s_axi_araddr* s_axi_arvalid s_axi_rready}]
set_input_delay {*}[at_mean_arrival clk] -min 0 -add_delay $axi_inputs

report_corner_slacks "ECO repair $round, routed"

# Start cells, places and pins before the repair
set start_cells {}
set before {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set before $name [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {![string match */eco1_* $name]} {
    lappend start_cells $inst
  }
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}
# The incremental route starts from release 1.2's global route, as in the insertion step, less the
# nets that the ECO removed.
set input_guides [open build/flow/tmp/global_route.guide]
set guides [open build/eco1/flow/tmp/$input.guide w]
set keep 0
while {[gets $input_guides line] >= 0} {
  if {![string match "(*" $line] && ![string match ")*" $line] && [llength $line] == 1} {
    set keep [expr {[$block findNet $line] ne "NULL"}]
  }
  if {$keep} {
    puts $guides $line
  }
}
close $input_guides
close $guides
read_guides build/eco1/flow/tmp/$input.guide
if {![grt::have_routes]} {
  error "build/eco1/flow/tmp/$input.guide holds no global route"
}
global_route -start_incremental

# Flavour
# Every cell on a path that misses the margin, clock cells and registers aside, takes the SLVT
# flavour of its type, pass by pass from the worst paths, so that the swaps stay on the paths
# that the change slowed.
set setup_margin 5.0
set clock_cells {}
dict for {name info} [clock_tree_nets] {
  set driver [[$block findNet $name] getFirstOutput]
  if {$driver ne "NULL"} {
    dict set clock_cells [[$driver getInst] getName] 1
  }
}
set swapped 0
for {set pass 1} {$pass <= 20} {incr pass} {
  set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $setup_margin -sort_by_slack]
  if {![llength $paths]} break
  set faster {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $clock_cells $name] || [dict exists $faster $name]} continue
      set type [get_property $cell ref_name]
      if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $type]} continue
      if {![regsub {_(L|R)$} $type {_SL} fast_type]} continue
      set fast_cell [lindex [get_lib_cells -quiet */$fast_type] 0]
      if {$fast_cell eq "" || [get_property $fast_cell dont_use]} continue
      dict set faster $name $fast_cell
    }
  }
  if {![dict size $faster]} break
  dict for {name fast_cell} $faster {
    replace_cell [get_cells $name] $fast_cell
  }
  incr swapped [dict size $faster]
  puts [format "ECO repair %d, flavour pass %d: %d paths under %.1f ps, %d cells to SLVT" $round $pass \
    [llength $paths] $setup_margin [dict size $faster]]
}
report_corner_slacks "ECO repair $round, after $swapped flavour swaps"

# Sizing and buffering of the new cells alone
set_dont_touch [get_cells *]
foreach inst [$block getInsts] {
  if {[string match */eco1_* [$inst getName]]} {
    unset_dont_touch [get_cells [$inst getName]]
  }
}
# Buffering a start net stops on its dont_touch loads (RSZ-3006), so only sizes and pin swaps
# are tried here.
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > build/eco1/flow/reports/${output}_flavour_setup.rpt
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence "sizeup,swap" -skip_last_gasp
report_corner_slacks "ECO repair $round, after sizing"

# Hold with the HB delay cells let in, as in the flow's timing ECO
unset_dont_use [get_lib_cells */HB*xp67_*]
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells */HB*xp67_*]
unset_dont_touch [get_cells *]
report_corner_slacks "ECO repair $round, after hold repair"

# Legalization with every start cell locked
foreach inst $start_cells {
  $inst setPlacementStatus LOCKED
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $start_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
check_supplies

# Nets of cells that moved, changed size or are new, and nets whose pins changed
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name]} {
    set was [dict get $before $name]
    if {[lrange $was 0 1] eq [lrange $now 0 1]
        && [regsub {_(L|R|SL)$} [lindex $was 2] {}] eq [regsub {_(L|R|SL)$} [lindex $now 2] {}]} continue
  }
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
puts "ECO repair $round: $swapped flavour swaps, [dict size $changed] changed nets, $unwired wires removed"
global_route -end_incremental -congestion_report_file build/eco1/flow/reports/congestion_$output.rpt

set drc_count [report_markers build/eco1/flow/reports/[expr {$round == 1 ? "route" : "repair_1"}]_drc.rpt]
if {[dict size $changed] || $drc_count} {
  set_routing_layers -signal M2-M7 -clock M5-M7
  set keepouts [add_via_keepouts]
  file delete build/eco1/flow/reports/${output}_drc.rpt
  detailed_route -output_drc build/eco1/flow/reports/${output}_drc.rpt -droute_end_iter 64 -verbose 1
  remove_via_keepouts $keepouts
  set drc_count [report_markers build/eco1/flow/reports/${output}_drc.rpt]
}
puts "ECO repair $round detailed route: $drc_count violations"
write_db build/eco1/flow/$output.odb

# Timing after the repair
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/eco1/flow/tmp/$output.spef
foreach corner {slow fast} {
  read_spef -corner $corner build/eco1/flow/tmp/$output.spef
}
report_corner_slacks "ECO repair $round, after route"
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > build/eco1/flow/reports/${output}_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -scenes fast -digits 1 > build/eco1/flow/reports/${output}_hold_fast.rpt
report_check_types -max_slew -violators -digits 1 > build/eco1/flow/reports/${output}_slew.rpt
puts "ECO repair $round, after route: [sta::max_slew_violation_count] pins over their slew limit"
