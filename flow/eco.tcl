# pea_tile timing ECO on the routed database: setup at SS, hold at SS and FF, on extracted parasitics

source flow/kit.tcl
source flow/clock_nets.tcl
source flow/via_keepouts.tcl
set_thread_count 14

# Rounds
# The first round repairs slew, setup and hold on the routed database. Its new nets are routed
# through a full neighbourhood, so the second round repairs what their routes break, on the
# extraction of the first round's result.
set round $env(ECO_ROUND)
set stages {1 {route eco_1} 2 {eco_1 eco}}
if {![dict exists $stages $round]} {
  error "ECO_ROUND must be 1 or 2, not $round"
}
lassign [dict get $stages $round] input output

read_db build/flow/$input.odb
read_two_corners
set_dont_use $dont_use_cells
set_estimate_rc
set block [ord::get_db_block]

# Extracted parasitics, one set for both corners
# They come from a session of their own (flow/extract.tcl), because extract_parasitics drops the
# router's patches from the database, and the routing below then finds broken nets.
foreach corner {slow fast} {
  read_spef -corner $corner build/flow/tmp/$input.spef
}

set ::clock_tree_built 1
read_constraints constraints/func_aged.sdc
set_propagated_clock [all_clocks]

report_corner_slacks "round $round, routed"

# Cells and connections before the repair
# A cell that only changes its threshold voltage keeps its layout, its place and its wires, so the
# flavour is left out of the comparison.
proc footprint {inst} {
  regsub {_(L|R|SL)$} [[$inst getMaster] getName] {} cell
  return [list {*}[$inst getLocation] $cell]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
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
# scan_en and test_mode are constant under the functional case analysis, so repair_design would
# leave their nets alone, while the shift modes judge their slew too. The case analysis is lifted
# for the repair. Repair buffers are BUFx4 and up, because BUFx2 buffers in the congested window
# feed missed again on their new routes. A 40% margin changed a third of the nets in a trial.
repair_clock_nets
unset_case_analysis [get_ports {scan_en test_mode}]

# Slew by flavour
# A driver whose net misses its slew limit, less the repair's margin, first takes the SLVT flavour
# of the same cell, which leaves the wires in place. In the first round of the last run, every net
# that was resized instead came back from its new route at about twice its old length, and missed
# again.
set slew_margin [expr {$round == 1 ? 20 : 10}]

# Pins over the slew limit less the repair's margin
proc slow_pins {margin} {
  global grade
  set_max_transition [expr {$grade(data_transition) * (100 - $margin) / 100.0}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set_max_transition $grade(data_transition) [current_design]
  set pins {}
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $report] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

set drivers {}
foreach pin [slow_pins $slew_margin] {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    dict set drivers [get_full_name $cell] $cell
  }
}
set swapped 0
dict for {name cell} $drivers {
  if {![regsub {_(L|R)$} [get_property $cell ref_name] {_SL} faster]} continue
  set faster_cell [lindex [get_lib_cells -quiet */$faster] 0]
  if {$faster_cell eq "" || [get_property $faster_cell dont_use]} continue
  replace_cell $cell $faster_cell
  incr swapped
}
puts "round $round: [dict size $drivers] drivers over their slew limit, $swapped of them to SLVT"

set_dont_use [get_lib_cells {BUFx2_* BUFx3_*}]
repair_design -slew_margin $slew_margin -cap_margin 10

# Slew by load splitting
# repair_design builds its buffer trees on estimated wires, so a net whose routed wire is much
# longer than its estimate can keep its miss: in the pre-route trial it found a window-feed net 10
# ps over the repair's target, already driven by an SLVT BUFx12f, and left it unchanged. Each load
# that the extraction still shows over the target moves to a new buffer at the centre of the
# moved loads, so the old net loses its far branches; the routing below reroutes both nets.
set clock_nets [clock_tree_nets]
set slow_loads {}
foreach pin [slow_pins $slew_margin] {
  if {[get_property $pin direction] ne "input"} continue
  set net [get_nets -of_objects $pin]
  if {[dict exists $clock_nets [get_full_name $net]]} continue
  dict lappend slow_loads [get_full_name $net] $pin
}
set split_loads 0
set split_nets {}
dict for {name pins} $slow_loads {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]]
  # Without its own names the command crashed in this build.
  set split_name eco${round}_slew_split_[dict size $split_nets]
  insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx12f_ASAP7_75t_SL] 0] -net [get_nets $name] -load_pins $pins \
    -location $location -buffer_name $split_name -net_name $split_name
  dict set split_nets $name $split_name
  incr split_loads [llength $pins]
}
puts "round $round: $split_loads loads of [dict size $slow_loads] nets over the slew target moved to new buffers"
set_case_analysis 0 [get_ports {scan_en test_mode}]
unset_dont_use [get_lib_cells {BUFx2_* BUFx3_*}]

# Hold of the AXI inputs as the shift modes count it
# The shift modes count every input from the mean clock arrival over all registers, while the
# functional modes count the AXI inputs from the control registers' own mean. At FF the control
# registers sit up to 28 ps after the overall mean, one clock gate deeper, and the first
# scripted-tree run missed hold in the shift modes by up to 13.6 ps on those inputs. A second
# minimum input delay, counted as in the shift modes, shows the repair that relation.
source /opt/signoff/sdc.tcl
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready
                           s_axi_araddr* s_axi_arvalid s_axi_rready}]
set_input_delay {*}[at_mean_arrival clk] -min 0 -add_delay $axi_inputs

repair_timing -setup -setup_margin 5 -repair_tns 100

# Hold with the HB delay cells let in
# An HB4 takes about 120 ps at SS, and in a repair-stage trial that allowed setup misses it cost
# 132 ps of setup. No round follows the last one, so this repair may not break setup.
unset_dont_use [get_lib_cells */HB*xp67_*]
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells */HB*xp67_*]

# Legalization
# Only new and resized cells move. When their neighbours moved too, the first scripted-tree run
# rerouted 2,468 nets, and in the congested window feed those routes ran up to four times their
# global route of the routed database, which left 179 slew misses.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $before $name] && [lindex [dict get $before $name] 2] eq [lindex [footprint $inst] 2]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set held [hold_clock_cells]
set_placement_padding -global -left 1 -right 1
detailed_placement
release_clock_cells $held
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
check_supplies

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [footprint $inst]} continue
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
puts "eco round $round: [dict size $changed] changed nets, $unwired wires removed"
global_route -end_incremental -congestion_report_file build/flow/reports/congestion_${output}.rpt

# Routing of the changed nets, and of what detailed routing left
set drc_report [expr {$round == 1 ? "build/flow/reports/route_drc.rpt" : "build/flow/reports/eco_1_drc.rpt"}]
set drc_count [report_markers $drc_report]
if {[dict size $changed] || $drc_count} {
  set_routing_layers -signal M2-M7 -clock M5-M7
  set keepouts [add_via_keepouts]
  file delete build/flow/reports/${output}_drc.rpt
  detailed_route -output_drc build/flow/reports/${output}_drc.rpt -droute_end_iter 64 -verbose 1
  remove_via_keepouts $keepouts
  set drc_count [report_markers build/flow/reports/${output}_drc.rpt]
}
puts "eco round $round detailed route: $drc_count violations"

# Violations left here are judged by sign-off's DRC on the GDS. The database is written before
# the extraction below, which drops the router's patches.
write_db build/flow/$output.odb

# Timing after the ECO
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/flow/tmp/$output.spef
foreach corner {slow fast} {
  read_spef -corner $corner build/flow/tmp/$output.spef
}
report_corner_slacks "round $round, after eco"
report_check_types -max_slew -violators -digits 1 > build/flow/reports/${output}_slew.rpt
puts "round $round, after eco: [sta::max_slew_violation_count] pins over their slew limit"
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > build/flow/reports/${output}_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -scenes fast -digits 1 > build/flow/reports/${output}_hold_fast.rpt
