# pea_tile clock tree, built by script from the clk pin to every clock pin

source flow/kit.tcl
source flow/clock_nets.tcl
set_thread_count 8

read_db build/flow/place.odb
read_slow_corner
set_dont_use $dont_use_cells
read_constraints constraints/func_aged.sdc
set_estimate_rc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Sinks of one clock net: flops, clock gates and SRAMs. A gate whose output reaches other gates
# heads a clock domain of its own (the control clock).
proc net_sinks {net} {
  set sinks [dict create flops {} gates {} domains {} srams {}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    switch [clock_cell_kind [$inst getMaster]] {
      sink {
        dict lappend sinks [expr {[[$inst getMaster] isBlock] ? "srams" : "flops"}] $iterm
      }
      gate {
        set gated 0
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
          if {[$load isInputSignal] && [clock_cell_kind [[$load getInst] getMaster]] eq "gate"} {
            set gated 1
          }
        }
        dict lappend sinks [expr {$gated ? "domains" : "gates"}] $inst
      }
      default {
        error "[$net getName] reaches [$inst getName] ([[$inst getMaster] getName]) before the tree is built"
      }
    }
  }
  return $sinks
}

set clock_net [$block findNet clk]
set core_sinks [net_sinks $clock_net]
if {[llength [dict get $core_sinks domains]] != 1 || [llength [dict get $core_sinks srams]] != 10} {
  error "expected one control clock gate and ten SRAMs on clk"
}
set control_gate [lindex [dict get $core_sinks domains] 0]
set control_net [[$control_gate findITerm GCLK] getNet]
set control_sinks [net_sinks $control_net]
if {[llength [dict get $control_sinks domains]] || [llength [dict get $control_sinks srams]]} {
  error "the control clock reaches another clock domain or an SRAM"
}

# Clock gates beside their registers
# Every gate but the control gate drives flops only. It moves to the middle of them, so that its
# output net is short and it counts as one sink of the tree at that spot.
proc mean_location {locations} {
  set x 0.0
  set y 0.0
  foreach location $locations {
    set x [expr {$x + [lindex $location 0]}]
    set y [expr {$y + [lindex $location 1]}]
  }
  return [list [expr {round($x / [llength $locations])}] [expr {round($y / [llength $locations])}]]
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Every gate becomes the LVT ICGx8DC. The RTL's RVT ICGx5 took 35 to 74 ps at SS and left up to
# 87 ps of transition on its 31 flops in a trial of this tree; the ICGx8DC takes 22 to 41 ps with at
# most 45 ps, which is about what a leaf buffer takes, so gated and free flops arrive together.
set gate_master [$db findMaster ICGx8DC_ASAP7_75t_L]
set gated_flops {}
foreach gate [concat [dict get $core_sinks gates] [dict get $control_sinks gates] [list $control_gate]] {
  $gate swapMaster $gate_master
}
foreach gate [concat [dict get $core_sinks gates] [dict get $control_sinks gates]] {
  set locations {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[clock_cell_kind [[$iterm getInst] getMaster]] ne "sink" || [[[$iterm getInst] getMaster] isBlock]} {
      error "[$gate getName] clocks [[$iterm getInst] getName], which is not a flop"
    }
    lappend locations [pin_centre $iterm]
    lappend gated_flops [pin_name $iterm]
  }
  place_at $gate {*}[mean_location $locations]
}

# Partition by count
# A set of sinks is cut in two by count across the longer side of its box, again and again.
# Each sink is {x y kind object}.
proc longer_axis {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {$dx >= $dy ? 0 : 1}]
}

proc split_by_count {points {axis ""}} {
  if {$axis eq ""} {
    set axis [longer_axis $points]
  }
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]]
}

proc clusters {points size {reach 0}} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $size && ($reach == 0 || $span <= $reach || [llength $points] == 1)} {
    return [list $points]
  }
  lassign [split_by_count $points] low high
  return [concat [clusters $low $size $reach] [clusters $high $size $reach]]
}

proc box_centre {locations} {
  set xs [lmap location $locations {lindex $location 0}]
  set ys [lmap location $locations {lindex $location 1}]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
               [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# Leaf clusters
# Flops that no gate serves are grouped ten at most to a leaf buffer, within 20 um of half-perimeter,
# which then stands level with the clock gates below the taps.
proc leaf_sinks {flops} {
  global dbu
  set points [lmap iterm $flops {concat [pin_centre $iterm] flop $iterm}]
  set leaves {}
  foreach cluster [clusters $points 10 [expr {20 * $dbu}]] {
    lappend leaves [concat [mean_location $cluster] leaf [list [lmap point $cluster {lindex $point 3}]]]
  }
  return $leaves
}

proc gate_sinks {gates} {
  lmap gate $gates {concat [pin_centre [$gate findITerm CLK]] gate $gate}
}

set core_points [concat [leaf_sinks [dict get $core_sinks flops]] [gate_sinks [dict get $core_sinks gates]]]
set control_points [concat [leaf_sinks [dict get $control_sinks flops]] [gate_sinks [dict get $control_sinks gates]]]

# Upper tree of the core clock
# Three levels of four branches end in 64 taps, each with the same number of sinks (gates and leaf
# buffers) on a compact patch. Each level cuts across the longer side and then across the other,
# so the four children stand in a two by two pattern, like an H. A tap stands at the mean of its
# sinks and a branch at the centre of its children's box, which makes the wires to the four
# children about equal. A node is {x y level children}.
proc partition {points levels} {
  if {$levels == 0} {
    return [concat [mean_location $points] 0 [list $points]]
  }
  set axis [longer_axis $points]
  set children {}
  foreach half [split_by_count $points $axis] {
    foreach quarter [split_by_count $half [expr {1 - $axis}]] {
      lappend children [partition $quarter [expr {$levels - 1}]]
    }
  }
  return [concat [box_centre $children] $levels [list $children]]
}
set tree [partition $core_points 3]

# Cells
# Every clock buffer is LVT: BUFx24 for the centre and the first branches, which drive the longest
# wires, BUFx16f for the root and the trunk, BUFx12f for the second branches and the taps, BUFx4f at the leaves.
set level_master [dict create 3 BUFx24_ASAP7_75t_L 2 BUFx24_ASAP7_75t_L 1 BUFx12f_ASAP7_75t_L 0 BUFx12f_ASAP7_75t_L]
set level_name [dict create 3 clk_centre 2 clk_h1 1 clk_h2 0 clk_tap]
set leaf_master BUFx4f_ASAP7_75t_L

proc add_buffer {name master_name net x y} {
  global block db
  set master [$db findMaster $master_name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  place_at $inst $x $y
  return $output
}

# Every clock pin comes off its net before the tree is built
foreach sinks [list $core_sinks $control_sinks] {
  foreach kind {flops srams} {
    foreach iterm [dict get $sinks $kind] {
      $iterm disconnect
    }
  }
  foreach gate [concat [dict get $sinks gates] [dict get $sinks domains]] {
    [$gate findITerm CLK] disconnect
  }
}

set leaf_count 0
proc connect_sinks {net points} {
  global leaf_master leaf_count
  foreach point $points {
    lassign $point x y kind object
    if {$kind eq "gate"} {
      [$object findITerm CLK] connect $net
      continue
    }
    set leaf [add_buffer clk_leaf_$leaf_count $leaf_master $net $x $y]
    incr leaf_count
    foreach iterm $object {
      $iterm connect $leaf
    }
  }
}

# Repeaters
# Where one branch of a level is longer than 70 um, every branch of that level gets a repeater
# halfway, which keeps the branch inputs within the 60 ps clock transition and the level matched.
# In trials, branches of up to 65 um from a BUFx16f kept their inputs at 64 ps or less.
set level_reach [dict create 0 0 1 0 2 0 3 0]
proc measure_reach {node} {
  global level_reach
  lassign $node x y level children
  if {$level == 0} return
  foreach child $children {
    set reach [expr {abs([lindex $child 0] - $x) + abs([lindex $child 1] - $y)}]
    dict set level_reach $level [expr {max($reach, [dict get $level_reach $level])}]
    measure_reach $child
  }
}
measure_reach $tree
dict for {level reach} $level_reach {
  if {$level} {
    puts [format "clock tree: level %d branches reach up to %.1f um" $level [expr {double($reach) / $dbu}]]
  }
}

set level_nets [dict create]
set upper_nets {}
proc build_node {node input} {
  global level_master level_name level_nets level_reach dbu upper_nets
  lassign $node x y level children
  set name [dict get $level_name $level]
  if {$level < 3} {
    append name _[expr {[dict exists $level_nets $level] ? [llength [dict get $level_nets $level]] : 0}]
  }
  set net [add_buffer $name [dict get $level_master $level] $input $x $y]
  dict lappend level_nets $level $net
  if {$level > 0} {
    lappend upper_nets $net
  }
  if {$level == 0} {
    connect_sinks $net $children
    return
  }
  set index 0
  foreach child $children {
    set input $net
    if {[dict get $level_reach $level] > 70 * $dbu} {
      set input [add_buffer ${name}_repeater_$index [dict get $level_master $level] $net \
        [expr {([lindex $child 0] + $x) / 2}] [expr {([lindex $child 1] + $y) / 2}]]
      lappend upper_nets $input
    }
    build_node $child $input
    incr index
  }
}

# Root and trunk
# The root buffer stands at the clk pin on the south edge, and the trunk runs north from it to
# the centre buffer.
set core [$block getCoreArea]
lassign [pin_centre [lindex [[$block findBTerm clk] getBPins] 0]] pin_x pin_y
set root_net [add_buffer clk_root BUFx16f_ASAP7_75t_L $clock_net $pin_x [$core yMin]]

# A trunk longer than 60 um gets a repeater halfway, to keep the centre's input within 60 ps.
lassign $tree centre_x centre_y
set trunk_net $root_net
if {abs($centre_x - $pin_x) + abs($centre_y - [$core yMin]) > 60 * $dbu} {
  set trunk_net [add_buffer clk_trunk BUFx16f_ASAP7_75t_L $root_net \
    [expr {($centre_x + $pin_x) / 2}] [expr {($centre_y + [$core yMin]) / 2}]]
}
build_node $tree $trunk_net
set centre_net [lindex [dict get $level_nets 3] 0]

# Control clock
# The control gate stands in for a second-level branch: it is fed from the nearest first-level
# branch and drives taps of its own, so the control registers sit as deep in the tree as the core's.
proc nearest_net {nets x y} {
  set best ""
  foreach net $nets {
    lassign [[[$net getFirstOutput] getInst] getLocation] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  return [lindex $best 1]
}
set control_taps [clusters $control_points 8]
set tap_locations [lmap cluster $control_taps {mean_location $cluster}]
lassign [box_centre $tap_locations] gate_x gate_y
place_at $control_gate $gate_x $gate_y
[$control_gate findITerm CLK] connect [nearest_net [dict get $level_nets 2] $gate_x $gate_y]
set index 0
foreach cluster $control_taps location $tap_locations {
  connect_sinks [add_buffer clk_ctrl_tap_$index BUFx12f_ASAP7_75t_L $control_net {*}$location] $cluster
  incr index
}

# SRAM branches
# The banks are split by row and each row in two, and each group of two or three banks gets a
# buffer in the channel between the macro rows, fed from the nearest second-level branch, with one
# more beside each bank's clock pin. The banks then sit as deep in the tree as the registers. A
# single row buffer for five banks left 100 ps at the far bank buffers in a trial.
set macro_pins [lmap iterm [dict get $core_sinks srams] {concat [pin_centre $iterm] sram $iterm}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set channel_y0 [$core yMin]
set channel_y1 [$core yMax]
foreach point $macro_pins {
  set box [[[lindex $point 3] getInst] getBBox]
  if {[$box yMax] < $middle} {
    set channel_y0 [expr {max($channel_y0, [$box yMax])}]
  } elseif {[$box yMin] > $middle} {
    set channel_y1 [expr {min($channel_y1, [$box yMin])}]
  }
}
set sram_groups {}
foreach row [split_by_count $macro_pins 1] row_y [list [expr {$channel_y0 + 3 * $dbu}] [expr {$channel_y1 - 3 * $dbu}]] {
  foreach group [split_by_count $row 0] {
    set name clk_macro_[llength $sram_groups]
    set group_x [lindex [box_centre $group] 0]
    set group_net [add_buffer $name BUFx12f_ASAP7_75t_L [nearest_net [dict get $level_nets 1] $group_x $row_y] $group_x $row_y]
    foreach point $group {
      lassign $point x y kind iterm
      set inst [$iterm getInst]
      set offset [expr {[$inst getOrient] eq "MY" ? 2500 : -2500}]
      set bank [string map {/ _ [ "" ] "" . _ \\ ""} [$inst getName]]_clk
      $iterm connect [add_buffer $bank BUFx12f_ASAP7_75t_L $group_net [expr {$x + $offset}] $y]
    }
    lappend sram_groups [list $group_net [lmap point $group {pin_name [lindex $point 3]}]]
  }
}
global_connect
puts [format "clock tree: 64 taps, %d control taps, %d leaf buffers, %d gates as sinks" \
  [llength $control_taps] $leaf_count [expr {[llength [dict get $core_sinks gates]] + [llength [dict get $control_sinks gates]]}]]

# Legal placement of the tree
detailed_placement
check_placement -verbose

# Arrivals
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc arrival_stats {pins} {
  set values {}
  foreach pin $pins {
    set value [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $value]} {
      error "no clock arrival at $pin"
    }
    lappend values $value
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] [llength $values]]
}
proc driver_arrival {net} {
  return [get_property [get_pins [pin_name [$net getFirstOutput]]] arrival_max_rise]
}
set core_flops [lmap iterm [dict get $core_sinks flops] {pin_name $iterm}]
set control_flops [lmap iterm [dict get $control_sinks flops] {pin_name $iterm}]
set all_flops [concat $core_flops $control_flops $gated_flops]
set sram_pins [lmap iterm [dict get $core_sinks srams] {pin_name $iterm}]

# Tap sizes
# A tap steps one size up when its output transition is over 50 ps or its registers are more than
# 6 ps late on the mean, three times over. Stepping early taps down instead pushed their outputs
# past the 60 ps clock limit in a trial.
set tap_sizes {BUFx12f BUFx16f BUFx24}
proc tap_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [expr {[clock_cell_kind [$inst getMaster]] eq "gate" ? "GCLK" : "Y"}]
    foreach load [[[$inst findITerm $output] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend pins [pin_name $load]
      }
    }
  }
  return $pins
}
set taps [concat [dict get $level_nets 0] [lmap net [$control_net getITerms] {
  expr {[$net isInputSignal] ? [[[$net getInst] findITerm Y] getNet] : [continue]}}]]
for {set round 0} {$round < 3} {incr round} {
  set flop_mean [lindex [arrival_stats $all_flops] 1]
  set moved 0
  foreach net $taps {
    set inst [[$net getFirstOutput] getInst]
    set size [lsearch $tap_sizes [regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] ""]]
    set offset [expr {[lindex [arrival_stats [tap_registers $net]] 1] - $flop_mean}]
    set slew [get_property [get_pins [pin_name [$net getFirstOutput]]] slew_max_rise]
    if {($offset <= 6.0 && $slew <= 50.0) || $size == [llength $tap_sizes] - 1} continue
    incr size
    $inst swapMaster [$db findMaster [lindex $tap_sizes $size]_ASAP7_75t_L]
    incr moved
  }
  estimate_parasitics -placement
  lassign [arrival_stats $all_flops] low mean high
  puts [format "tap sizes, round %d: %d taps resized, registers %.1f to %.1f ps" $round $moved $low $high]
}

# Source of the control gate
# The gate moves to the upper-tree net whose arrival puts its registers nearest to the mean flop.
# Only nets driven within 50 um are candidates, since a longer feed breaks the 60 ps clock
# transition, and a feed counts 0.1 ps a micron of extra delay.
set control_group [concat $control_flops [lmap flop $gated_flops {expr {[string match u_ctrl_regs/* $flop] ? $flop : [continue]}}]]
proc choose_source {iterm group target} {
  global upper_nets dbu
  set start [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
  set delay [expr {[lindex [arrival_stats $group] 1] - $start}]
  lassign [[$iterm getInst] getLocation] sink_x sink_y
  set best ""
  foreach net $upper_nets {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set reach [expr {double(abs($x - $sink_x) + abs($y - $sink_y)) / $dbu}]
    if {$reach > 50.0} continue
    set expected [expr {[driver_arrival $net] + $delay + 0.1 * $reach}]
    set score [expr {abs($expected - $target)}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $net $expected]
    }
  }
  if {$best eq ""} {
    error "no upper-tree net is driven within 50 um of [pin_name $iterm]"
  }
  lassign $best score source expected
  $iterm connect $source
  return [list [$source getName] $expected]
}
# Twice, because the delay below the gate is read again with the first choice in place.
for {set round 0} {$round < 2} {incr round} {
  set flop_mean [lindex [arrival_stats $all_flops] 1]
  lassign [choose_source [$control_gate findITerm CLK] $control_group $flop_mean] source expected
  puts [format "control gate: from %s, expected %.1f ps against a flop mean of %.1f ps" $source $expected $flop_mean]
  estimate_parasitics -placement
}

# Tap sources
# A tap whose registers are more than 6 ps off the mean after sizing moves to the upper-tree net,
# driven within 50 um, whose arrival puts its registers nearest to the mean. One round only: a
# second round reads the delays below each moved tap again and overshot in a trial (FF skew 32.4 ps
# before, 29.1 after one round, 32.3 after two).
set flop_mean [lindex [arrival_stats $all_flops] 1]
set moved 0
foreach net [dict get $level_nets 0] {
  set offset [expr {[lindex [arrival_stats [tap_registers $net]] 1] - $flop_mean}]
  if {abs($offset) <= 6.0} continue
  set input [[[$net getFirstOutput] getInst] findITerm A]
  set old [[$input getNet] getName]
  lassign [choose_source $input [tap_registers $net] $flop_mean] source expected
  if {$source ne $old} {
    incr moved
    puts [format "tap source: %s from %s to %s, %.1f ps off, expected %.1f ps against %.1f" [$net getName] $old $source $offset $expected $flop_mean]
  }
}
estimate_parasitics -placement
lassign [arrival_stats $all_flops] low mean high
puts [format "tap sources: %d taps moved, registers %.1f to %.1f ps" $moved $low $high]

set report [open build/flow/reports/cts_arrivals.rpt w]
foreach {group pins} [list "ungated core flops" $core_flops "gated flops" $gated_flops \
                        "ungated control flops" $control_flops "all flops" $all_flops "SRAMs" $sram_pins] {
  lassign [arrival_stats $pins] low mean high count
  set line [format "clock arrival at SS, %s (%d): %.1f to %.1f ps, mean %.1f" $group $count $low $high $mean]
  puts $report $line
  puts $line
}
close $report

report_clock_skew -setup -digits 1
report_clock_latency -clocks clk -digits 1 > build/flow/reports/cts_latency.rpt
report_check_types -max_slew -violators -digits 1 > build/flow/reports/cts_slew.rpt

write_db build/flow/cts.odb
