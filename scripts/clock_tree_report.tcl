# Skew, insertion delay and clock transition of clk in func_aged at SS or FF, with the SRAM clock pins' offsets

source flow/kit.tcl
source flow/clock_nets.tcl
set_thread_count 8

set database [expr {[info exists env(DATABASE)] ? $env(DATABASE) : "build/flow/final.odb"}]
set report_file [expr {[info exists env(REPORT)] ? $env(REPORT) : "build/flow/reports/clock_tree.rpt"}]
set max_transition [expr {[info exists env(MAX_CLOCK_TRANSITION)] ? $env(MAX_CLOCK_TRANSITION) : 60.0}]

set corner [expr {[info exists env(CORNER)] ? $env(CORNER) : "slow"}]
set corner_names {slow "SS (0.63 V, 100 C)" fast "FF (0.77 V, 0 C)"}
if {![dict exists $corner_names $corner]} {
  error "CORNER must be slow or fast, not $corner"
}

read_db $database
if {$corner eq "slow"} {
  read_slow_corner
} else {
  read_fast_corner
}
set_estimate_rc

# Parasitics
set block [ord::get_db_block]
set routed [load_report_parasitics build/flow/tmp/clock_tree_$corner.spef]
set ::clock_tree_built 1
read_constraints constraints/func_aged.sdc
set_propagated_clock [all_clocks]

# Register clock pins on clk
set flops {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![string match */u_macro/* [get_full_name $pin]]} {
    lappend flops $pin
  }
}
set banks [get_pins -hierarchical */u_macro/clk]
if {[llength $flops] < 1000 || [llength $banks] != 10} {
  error "found [llength $flops] flip-flop clock pins and [llength $banks] SRAM clock pins"
}

# Arrival of the rising edge, early and late, and the transition at each pin
set latencies {}
set unclocked {}
set slow_edges {}
foreach pin [concat $flops $banks] {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    lappend unclocked $name
    continue
  }
  if {[get_full_name [lindex $clocks 0]] ne "clk"} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    lappend unclocked $name
    continue
  }
  set transition [get_property $pin slew_max]
  if {$transition > $max_transition} {
    lappend slow_edges [format "%s %.1f ps" $name $transition]
  }
  dict set latencies $name [list $early $late $transition]
}

# Transition at every other pin of the clock network (buffers and clock gates)
foreach name [dict keys [clock_tree_nets]] {
  foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
    if {[get_property $pin direction] ne "input" || [dict exists $latencies [get_full_name $pin]]} continue
    set transition [get_property $pin slew_max]
    if {[string is double -strict $transition] && $transition > $max_transition} {
      lappend slow_edges [format "%s %.1f ps" [get_full_name $pin] $transition]
    }
  }
}

# Skew and insertion delay over the flops, offsets of the banks against their mean
set flop_late {}
set flop_early {}
set bank_names [lmap pin $banks {get_full_name $pin}]
dict for {name values} $latencies {
  if {$name in $bank_names} continue
  lassign $values early late
  lappend flop_early $early
  lappend flop_late $late
}
if {![llength $flop_late]} {
  error "no flip-flop on clk has a clock arrival"
}
set mean [expr {[tcl::mathop::+ {*}$flop_late] / [llength $flop_late]}]
set minimum [tcl::mathfunc::min {*}$flop_early]
set maximum [tcl::mathfunc::max {*}$flop_late]
set late_spread [expr {[tcl::mathfunc::max {*}$flop_late] - [tcl::mathfunc::min {*}$flop_late]}]

file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "database $database"
puts $report "corner [dict get $corner_names $corner], mode func_aged, clock clk, rising edge"
puts $report "parasitics [expr {$routed ? {extracted} : {estimated from placement}}]"
puts $report ""
puts $report [format "%-34s %8d" "flip-flops on clk" [llength $flop_late]]
puts $report [format "%-34s %8.1f ps" "insertion delay, least (early)" $minimum]
puts $report [format "%-34s %8.1f ps" "insertion delay, mean (late)" $mean]
puts $report [format "%-34s %8.1f ps" "insertion delay, most (late)" $maximum]
puts $report [format "%-34s %8.1f ps" "skew (late arrivals)" $late_spread]
puts $report [format "%-34s %8.1f ps" "skew with OCV (early to late)" [expr {$maximum - $minimum}]]
puts $report ""
puts $report [format "%-52s %8s %8s %8s" "SRAM clock pin" "late ps" "offset" "slew ps"]
foreach name [lsort $bank_names] {
  if {![dict exists $latencies $name]} continue
  lassign [dict get $latencies $name] early late transition
  puts $report [format "%-52s %8.1f %8.1f %8.1f" $name $late [expr {$late - $mean}] $transition]
}
puts $report ""
puts $report "Mean late arrival by unit"
set units {}
dict for {name values} $latencies {
  dict lappend units [lindex [split $name /] 0] [lindex $values 1]
}
dict for {unit values} $units {
  puts $report [format "  %-20s %6d pins %8.1f ps (%.1f to %.1f)" $unit [llength $values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts $report ""
set counts [dict create "clock-tree buffers" 0 "clock gates" 0 "delay buffers" 0 "hold buffers" 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    dict incr counts "clock gates"
  } elseif {[string match delaybuf* $name]} {
    dict incr counts "delay buffers"
  } elseif {[regexp {(^|/)hold[0-9]+$} $name]} {
    dict incr counts "hold buffers"
  } elseif {[string match clk*_buffer $name] || [string match clkbuf* $name]} {
    dict incr counts "clock-tree buffers"
  }
}
dict for {kind count} $counts {
  puts $report [format "%-34s %8d" $kind $count]
}
set worst_transition 0.0
foreach name [dict keys [clock_tree_nets]] {
  foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
    set transition [get_property $pin slew_max]
    if {[string is double -strict $transition]} {
      set worst_transition [expr {max($worst_transition, $transition)}]
    }
  }
}
puts $report [format "%-34s %8.1f ps" "worst clock-pin transition" $worst_transition]
puts $report ""
puts $report "Clock pins over the [format %.0f $max_transition] ps transition limit: [llength $slow_edges]"
foreach line [lrange $slow_edges 0 19] {
  puts $report "  $line"
}
puts $report "Register clock pins without a clock arrival: [llength $unclocked]"
foreach line [lrange $unclocked 0 19] {
  puts $report "  $line"
}
close $report
puts [read [open $report_file]]

if {[llength $slow_edges] || [llength $unclocked]} {
  error "clock tree ($corner): [llength $slow_edges] clock pins over [format %.0f $max_transition] ps, [llength $unclocked] without a clock"
}
puts [format "clock tree ($corner): insertion delay %.1f to %.1f ps, skew %.1f ps, PASS" $minimum $maximum $late_spread]
