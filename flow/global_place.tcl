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
global_connect
check_supplies

estimate_parasitics -placement
recover_slvt 0.25
check_constrained build/flow/reports/global_place_unconstrained.rpt
report_placed_timing build/flow/reports/global_place_timing.rpt

write_db build/flow/global_place.odb
