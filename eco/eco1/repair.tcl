# ECO step 3: timing repair on the paths through the new logic, on extracted wires
# ECO names the ECO (eco1, release 1.3's, by default); its files lie under build/ECO/.
# Start cells change flavour only, which keeps their place and wires. New cells may be sized and
# buffered, and only they move.

source flow/kit.tcl
source flow/clock_nets.tcl
source flow/via_keepouts.tcl
source eco/eco1/unrouted.tcl
set_thread_count 14
set eco [expr {[info exists env(ECO)] ? $env(ECO) : "eco1"}]

# Round N reads the routed database of the round before (the insertion's for the first) and
# writes repair_N.
set round $env(ROUND)
if {![string is integer -strict $round] || $round < 1} {
  error "ROUND must be a whole number from 1, not $round"
}
set input [expr {$round == 1 ? "route" : "repair_[expr {$round - 1}]"}]
set output repair_$round

read_db build/$eco/flow/$input.odb
read_two_corners
set_dont_use $dont_use_cells
set_estimate_rc
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner build/$eco/flow/tmp/$input.spef
}
# A net that the repairs change or add is estimated from placement; every other net keeps its
# extracted parasitics. repair_timing on a routed database would take a changed net from the
# incremental global route instead, which has no wire for it here (EST-0027, wire load models):
# in the trial rounds the sizing read -8.0 ps where the routed result was -137.9 ps. So
# repair_timing runs with the placement source, through repair_on_placement.
est::set_parasitics_src placement
proc repair_on_placement {args} {
  rename ::design_is_routed ::eco1_design_is_routed
  proc ::design_is_routed {args} {
    return 0
  }
  set failed [catch {uplevel 1 $args} message options]
  rename ::design_is_routed {}
  rename ::eco1_design_is_routed ::design_is_routed
  return -options $options $message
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

# The input closes the repair when setup at SS and hold at both corners meet, no pin is over its
# slew limit and its route is clean. It is judged here, in a session of its own on the input's
# extraction: the same session as the resizer's edits read 160 pins over the limit on the second
# trial round's result, where a session of its own read 645.
set input_markers [report_markers build/$eco/flow/reports/${input}_drc.rpt]
set input_unrouted [llength [unrouted_nets]]
set input_slews [sta::max_slew_violation_count]
set closed [expr {$input_markers == 0 && $input_unrouted == 0 && $input_slews == 0}]
foreach {corner side} {slow max slow min fast min} {
  if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]] < 0} {
    set closed 0
  }
}
puts "ECO repair $round: $input has $input_markers route markers, $input_unrouted unrouted nets and $input_slews pins\
 over their slew limit"
if {$closed} {
  puts "ECO repair $round: $input closed"
  exit
}
if {$round > $env(MAX_ROUNDS)} {
  puts "ECO repair $round: $input open, and no round is left"
  exit
}

# Flavour
# Every cell on a path that misses the margin, clock cells aside, takes the SLVT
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
      # Clock gates and latches keep their flavour. A register that launches a failing path may
      # change it: it keeps its place and its clock pin, and the hold repair below covers its
      # faster clock-to-output.
      if {[regexp {^(ICG|DHL|DLL)} $type]} continue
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

# Cells that an ECO stage added carry the ECO's name in their own (eco1_ for release 1.3): the
# insertion names them so, and each repair round renames what the resizer added before it writes
# its database.
proc is_new_cell {name} {
  global eco
  expr {[string match ${eco}_* [lindex [split $name /] end]]}
}

# Start cells, places, types and pins after the flavour swaps
# A cell's place, type and the net on each of its pins; a pin swap changes only the last.
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  list {*}[$inst getLocation] [[$inst getMaster] getName] $nets
}
set start_cells {}
set before {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set before $name [cell_state $inst]
  if {![is_new_cell $name]} {
    lappend start_cells $inst
  }
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}

# The repairs run before the incremental global route. Inside it the resizer takes a changed net's
# wire from the guides, which read_guides gives without parasitics: in the first trial two resized
# cells made -120.5 ps read +5.0, and the routed result was -119.8. Here a resized cell's nets keep
# their extracted wires.

# Sizing and buffering of the new cells alone; start cells are dont_touch
set_dont_touch [get_cells *]
foreach inst [$block getInsts] {
  if {[is_new_cell [$inst getName]]} {
    unset_dont_touch [get_cells [$inst getName]]
  }
}
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > build/$eco/flow/reports/${output}_flavour_setup.rpt
puts "ECO repair $round, before slew repair: [sta::max_slew_violation_count] pins over their slew limit"

# A start driver may only change flavour, so where its net breaks the slew limit and has new
# loads, the new loads move behind a buffer of their own beside the driver. Its net then carries
# one new input again, and the resizer repairs the buffer's net, whose loads are all new.
proc slew_violators {report} {
  report_check_types -max_slew -violators -digits 1 > $report
  set file [open $report]
  set pins {}
  while {[gets $file line] >= 0} {
    if {[string match "*(VIOLATED)" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  close $file
  return $pins
}
set isolated {}
foreach pin_name [slew_violators build/$eco/flow/reports/${output}_slew_before.rpt] {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} continue
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {$net eq "NULL" || [dict exists $isolated [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [is_new_cell [[$driver getInst] getName]]} continue
  set new_loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_new_cell [$inst getName]]} {
      lappend new_loads [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {![llength $new_loads]} continue
  lassign [[$driver getInst] getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -net [get_nets [$net getName]] -load_pins $new_loads -buffer_cell BUFx4f_ASAP7_75t_SL \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name ${eco}_slew_buffer \
    -net_name ${eco}_slew_net
  dict set isolated [$net getName] [llength $new_loads]
}
# The start nets and the buffers' new nets, estimated from placement
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        est::estimate_parasitic_net [get_nets [$net getName]]
      }
    }
  }
}
puts "ECO repair $round: [dict size $isolated] start nets over the slew limit give their new loads a buffer of\
 their own, [sta::max_slew_violation_count] pins over their slew limit"
# New drivers of nets over the slew limit take the next stronger cell of their kind, in SLVT, pass
# by pass on the extracted wires. A kind with no larger size (AOI211 ends at x1) takes its own size
# in SLVT, which drives harder. The resizer's own repair_design reads a changed net without its
# wire (EST-0027), so it saw 12 pins over the limit where the next round read 351, and it stops at
# the first net with a dont_touch load (RSZ-3006).
proc stronger_cell {type} {
  global dont_use_cells
  if {![regexp {^([A-Za-z0-9]+?)x(p?[0-9]+(?:p[0-9]+)?)f?_ASAP7_75t_(L|R|SL)$} $type -> base size flavour]} {
    return ""
  }
  set strength [string map {p .} $size]
  set best ""
  set same ""
  foreach cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_SL] {
    set name [get_property $cell name]
    if {![regexp {^([A-Za-z0-9]+?)x(p?[0-9]+(?:p[0-9]+)?)f?_ASAP7_75t_SL$} $name -> other other_size]} continue
    if {$other ne $base} continue
    set barred 0
    foreach pattern $dont_use_cells {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {$barred} continue
    set other_strength [string map {p .} $other_size]
    if {$other_strength > $strength && ($best eq "" || $other_strength < $best_strength)} {
      set best $cell
      set best_strength $other_strength
    }
    if {$other_strength == $strength && $flavour ne "SL" && $same eq ""} {
      set same $cell
    }
  }
  if {$best eq ""} {
    return $same
  }
  return $best
}
set upsized 0
for {set pass 1} {$pass <= 6} {incr pass} {
  set drivers {}
  foreach pin_name [slew_violators build/$eco/flow/reports/${output}_slew_pass.rpt] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_new_cell [[$driver getInst] getName]]} {
      dict set drivers [[$driver getInst] getName] 1
    }
  }
  # A driver that is already the strongest of its kind stays, and its pins stay in the count. A
  # buffer after it, tried in the trial, chained four buffers on one net in one round, since the
  # resizer reads the buffer's new net without its wire.
  set changed_now 0
  foreach name [dict keys $drivers] {
    set cell [get_cells $name]
    set stronger [stronger_cell [get_property $cell ref_name]]
    if {$stronger ne ""} {
      replace_cell $cell $stronger
      incr changed_now
    }
  }
  incr upsized $changed_now
  puts "ECO repair $round, slew pass $pass: [dict size $drivers] new drivers on nets over the limit, $changed_now made\
 stronger, [sta::max_slew_violation_count] pins over their slew limit"
  if {!$changed_now} break
}
report_corner_slacks "ECO repair $round, after slew repair"
# Buffering a net with dont_touch loads stops the resizer (RSZ-3006), so only sizes and pin swaps
# are tried here.
repair_on_placement repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence "sizeup,swap" \
  -skip_last_gasp
report_corner_slacks "ECO repair $round, after sizing"

# Hold with the HB delay cells let in, as in the flow's timing ECO
unset_dont_use [get_lib_cells */HB*xp67_*]
repair_on_placement repair_timing -hold -hold_margin 5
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

# Nets of cells that moved, changed type or pins or are new, and nets whose pins changed
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [cell_state $inst]
  if {[dict exists $before $name]} {
    set was [dict get $before $name]
    if {$was eq $now} continue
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

# The incremental global route starts from the guides of the step before, which cover every net
# (less any that the repairs removed), so that the changed nets see the others' demand. Each
# changed net is marked by connecting one of its pins again, and loses its wire; the other nets
# keep wires and guides that agree.
set input_guides [open build/$eco/flow/tmp/$input.guide]
set guides [open build/$eco/flow/tmp/${output}_input.guide w]
set keep 0
set guided {}
while {[gets $input_guides line] >= 0} {
  if {![string match "(*" $line] && ![string match ")*" $line] && [llength $line] == 1} {
    set keep [expr {[$block findNet $line] ne "NULL"}]
    if {$keep} {
      dict set guided $line 1
    }
  }
  if {$keep} {
    puts $guides $line
  }
}
close $input_guides
close $guides
read_guides build/$eco/flow/tmp/${output}_input.guide
if {![grt::have_routes]} {
  error "build/$eco/flow/tmp/$input.guide holds no global route"
}
global_route -start_incremental
# The incremental global route leaves out a net that existed before it started but has no guide
# (the slew buffers' nets): connecting its pin again did not route it, and the first release run
# signed off 41 of them open. Made anew inside the session, such a net is routed.
set remade 0
foreach name [dict keys $changed] {
  if {[dict exists $guided $name]} continue
  set net [dict get $changed $name]
  if {[llength [$net getBTerms]]} {
    error "ECO repair $round: port net $name has no guide"
  }
  set iterms [$net getITerms]
  foreach iterm $iterms {
    $iterm disconnect
  }
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  foreach iterm $iterms {
    $iterm connect $net
  }
  dict set changed $name $net
  incr remade
}
set unwired 0
dict for {name net} $changed {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "ECO repair $round: $swapped flavour swaps, [dict size $changed] changed nets, $remade of them made anew,\
 $unwired wires removed"
global_route -end_incremental -congestion_report_file build/$eco/flow/reports/congestion_$output.rpt
write_guides build/$eco/flow/tmp/$output.guide

set drc_count [report_markers build/$eco/flow/reports/${input}_drc.rpt]
if {[dict size $changed] || $drc_count} {
  set_routing_layers -signal M2-M7 -clock M5-M7
  set keepouts [add_via_keepouts]
  file delete build/$eco/flow/reports/${output}_drc.rpt
  detailed_route -output_drc build/$eco/flow/reports/${output}_drc.rpt -droute_end_iter 64 -verbose 1
  remove_via_keepouts $keepouts
  set drc_count [report_markers build/$eco/flow/reports/${output}_drc.rpt]
}
puts "ECO repair $round detailed route: $drc_count violations, [llength [unrouted_nets]] unrouted nets"

# Cells that the resizer added take the ECO's mark, so that the next round counts them as new
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] && ![is_new_cell $name]} {
    set parts [split $name /]
    set new_name [join [lreplace $parts end end ${eco}_[lindex $parts end]] /]
    if {[$block findInst $new_name] ne "NULL"} {
      error "ECO repair $round: $new_name exists already"
    }
    $inst rename $new_name
    incr renamed
  }
}
puts "ECO repair $round: $renamed added cells renamed with ${eco}_"
write_db build/$eco/flow/$output.odb

# Timing after the repair
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/$eco/flow/tmp/$output.spef
foreach corner {slow fast} {
  read_spef -corner $corner build/$eco/flow/tmp/$output.spef
}
report_corner_slacks "ECO repair $round, after route"
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > build/$eco/flow/reports/${output}_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -scenes fast -digits 1 > build/$eco/flow/reports/${output}_hold_fast.rpt
report_check_types -max_slew -violators -digits 1 > build/$eco/flow/reports/${output}_slew.rpt
set slew_count [sta::max_slew_violation_count]
puts "ECO repair $round, after route: $slew_count pins over their slew limit"

