# pea_tile global placement: scan swap, port buffers, timing-driven global placement, chains

source flow/kit.tcl
set_thread_count 8

read_db build/flow/pdn.odb
read_slow_corner
set_dont_use $dont_use_cells
read_constraints constraints/func_aged.sdc
set_estimate_rc
check_macros

# Signals route on M2 to M7 (M1 for pin access only); M8 and M9 carry power alone.
set_routing_layers -signal M2-M7 -clock M2-M7

source flow/scan_swap.tcl

# Port buffers
# Inputs under case analysis get none from buffer_ports, and insert_buffer crashes on a net driven
# by a port, so test_mode and scan_en get theirs through odb.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach port {test_mode scan_en} {
  set net [$block findNet $port]
  set loads [$net getITerms]
  set buffered [odb::dbNet_create $block ${port}_buffered]
  foreach iterm $loads {
    $iterm connect $buffered
  }
  set buffer [odb::dbInst_create $block $port_buffer ${port}_port_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
}

# Timing-driven placement reweights critical nets once, at 50% overflow, after a virtual repair
# whose changes are dropped. Each reweighting costs about eight minutes at this size, so CI places
# by wire length alone (PLACE_TIMING_DRIVEN=0) and leaves timing to the full flow.
# The two test nets stay out of that repair until their trees are built below.
set test_nets [get_nets {scan_en_buffered test_mode_buffered}]
set_dont_touch $test_nets
if {![info exists env(PLACE_TIMING_DRIVEN)] || $env(PLACE_TIMING_DRIVEN)} {
  global_placement -density 0.55 -timing_driven -timing_driven_net_reweight_overflow 50 \
    -keep_resize_below_overflow 0
} else {
  global_placement -density 0.55
}
unset_dont_touch $test_nets

# Core reset
# The core reset's synchronizer and its test-mode bypass gate move from the control band to the
# centre of the box around the reset's loads, at the south-west corner of the array, and the reset
# then gets a buffer tree of its own. From the control band it reached the array's rows through a
# chain of about twenty small repair buffers and set the worst setup path of the first full pass.
# The two synchronizer stages stay side by side.
proc unit_cells {prefix} {
  lmap inst [[ord::get_db_block] getInsts] {expr {[string match $prefix/* [$inst getName]] ? $inst : [continue]}}
}
set reset_net [$block findNet core_rst]
set reset_cells [unit_cells u_clock_reset/u_core_sync]
set cone [list [[$reset_net getFirstOutput] getInst]]
while {[llength $cone]} {
  set cone [lassign $cone inst]
  if {$inst in $reset_cells} continue
  lappend reset_cells $inst
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    set loads [llength [lsearch -all [lmap term [[$iterm getNet] getITerms] {$term isInputSignal}] 1]]
    if {$loads == 1 && [string match u_clock_reset/* [$source getName]] &&
        ![regexp {DFF|SDF} [[$source getMaster] getName]]} {
      lappend cone $source
    }
  }
}
set xs {}
set ys {}
foreach iterm [$reset_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
set reset_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set reset_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
set dbu [$block getDbUnitsPerMicron]
puts [format "core reset cells at %.1f %.1f um: %s" [expr {double($reset_x) / $dbu}] [expr {double($reset_y) / $dbu}] \
  [lsort [lmap inst $reset_cells {$inst getName}]]]
foreach inst $reset_cells {
  $inst setLocation $reset_x $reset_y
  set reset_x [expr {$reset_x + [[$inst getMaster] getWidth]}]
}

source flow/scan_stitch.tcl
source flow/fanout_tree.tcl
build_fanout_tree scan_en_buffered 10.0 16 6
build_fanout_tree test_mode_buffered 10.0 16 6

# Other signal nets of more than 100 loads (resets, broadcast coefficients, selects) get the same
# trees, because repair_design strings its buffers along such a net in one long chain.
set wide_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
  set loads 0
  set clock 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {[[$iterm getMTerm] getName] in {CLK clk}} {
      set clock 1
    }
  }
  if {$loads > 100 && !$clock} {
    lappend wide_nets [$net getName]
  }
}
foreach name $wide_nets {
  build_fanout_tree $name 10.0 16
}
build_fanout_tree core_rst 20.0 4 2
global_connect
check_supplies

estimate_parasitics -placement
recover_slvt 0.25
check_constrained build/flow/reports/global_place_unconstrained.rpt
report_placed_timing build/flow/reports/global_place_timing.rpt

write_db build/flow/global_place.odb
