# Hold at FF on the scan hops between the clk and clk_ctrl registers, and hold buffers by path kind

source flow/kit.tcl
source flow/clock_nets.tcl
set_thread_count 8

set database [expr {[info exists env(DATABASE)] ? $env(DATABASE) : "build/flow/final.odb"}]
set report_file [expr {[info exists env(REPORT)] ? $env(REPORT) : "build/flow/reports/scan_crossings.rpt"}]
set mode [expr {[info exists env(MODE)] ? $env(MODE) : "func_aged"}]
if {$mode ni {func func_aged}} {
  error "MODE must be func or func_aged, not $mode"
}
set min_slack [expr {[info exists env(MIN_HOLD_SLACK)] ? $env(MIN_HOLD_SLACK) : 0.0}]

read_db $database
read_fast_corner
set_estimate_rc
set block [ord::get_db_block]

# Parasitics
set routed [load_report_parasitics build/flow/tmp/scan_crossings.spef]

# The scan hops are timed with the functional clocks and scan_en held high. The shift modes hold
# test_mode high, which holds every clock gate's SE high, and OpenSTA then passes no clock edge
# through the gates, so it would leave the gated registers untimed. Hold needs no period, and in
# test mode clk_ctrl is clk, so its edges here are a subset of the shift clock's.
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set_case_analysis 1 [get_ports scan_en]
set_propagated_clock [all_clocks]

# Clock domain of a register in functional use, from its clock pin up to the clk port
proc domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return core
    }
    set source [$driver getInst]
    if {[string match */u_ctrl_gate/* [$source getName]]} {
      return control
    }
    set kind [clock_cell_kind [$source getMaster]]
    if {$kind eq "gate"} {
      set net [[$source findITerm CLK] getNet]
    } elseif {$kind eq "buffer"} {
      set net [[$source findITerm A] getNet]
    } else {
      error "clock of [$inst getName] comes from [$source getName]"
    }
  }
}

# Cells between a scan input and the register that drives it
proc hop {iterm} {
  set cells {}
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" $cells]
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return [list $inst $cells]
    }
    lappend cells $inst
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      error "a scan path passes [$inst getName], which is not a buffer"
    }
  }
}

proc hold_slack {pin} {
  set slack [get_property [get_pins $pin] slack_min]
  if {![string is double -strict $slack] || $slack > 1e6} {
    error "no hold check at $pin"
  }
  return $slack
}

set crossings 0
set crossing_cells 0
set worst_crossing ""
set worst_hop ""
set hops 0
set shift_hold_cells 0
set lines {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lassign [hop [$inst findITerm SI]] source cells
  if {$source eq ""} continue
  incr hops
  set slack [hold_slack "[$inst getName]/SI"]
  if {$worst_hop eq "" || $slack < [lindex $worst_hop 0]} {
    set worst_hop [list $slack [$source getName] [$inst getName]]
  }
  set held [llength [lsearch -all -regexp [lmap cell $cells {$cell getName}] {(^|/)hold[0-9]+$}]]
  incr shift_hold_cells $held
  set from [domain $source]
  set to [domain $inst]
  if {$from eq $to} continue
  incr crossings
  incr crossing_cells [llength $cells]
  if {$worst_crossing eq "" || $slack < [lindex $worst_crossing 0]} {
    set worst_crossing [list $slack [$source getName] [$inst getName]]
  }
  lappend lines [format "  %-44s %-8s -> %-44s %-8s %2d cells %7.1f ps" \
    [$source getName] $from [$inst getName] $to [llength $cells] $slack]
}

# Hold cells on functional paths: every hold buffer that no scan input is reached through
# Hold buffers placed inside a module carry its path in front of their name.
set hold_cells 0
foreach inst [$block getInsts] {
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    incr hold_cells
  }
}

set report [open $report_file w]
puts $report "database $database"
puts $report "mode $mode with scan_en high, at FF, parasitics [expr {$routed ? {extracted} : {estimated from placement}}]"
puts $report ""
puts $report [format "%-44s %8d" "scan hops" $hops]
puts $report [format "%-44s %8d" "hops between clk and clk_ctrl registers" $crossings]
puts $report [format "%-44s %8d" "cells on those hops" $crossing_cells]
puts $report [format "%-44s %8d" "hold buffers in the database" $hold_cells]
puts $report [format "%-44s %8d" "hold buffers on scan hops" $shift_hold_cells]
puts $report [format "%-44s %8d" "hold buffers on functional paths" [expr {$hold_cells - $shift_hold_cells}]]
if {$worst_crossing ne ""} {
  puts $report [format "%-44s %8.1f ps (%s to %s)" "worst hold slack on a crossing hop" {*}$worst_crossing]
}
if {$worst_hop ne ""} {
  puts $report [format "%-44s %8.1f ps (%s to %s)" "worst hold slack on any scan hop" {*}$worst_hop]
}
puts $report ""
puts $report "Crossing hops"
foreach line $lines {
  puts $report $line
}
close $report
puts [read [open $report_file]]

if {!$hops} {
  error "no scan hop found"
}
if {[lindex $worst_hop 0] < $min_slack} {
  error [format "scan crossings ($mode, scan_en high): hold misses by %.1f ps against %.1f ps" [lindex $worst_hop 0] $min_slack]
}
puts [format "scan crossings ($mode, scan_en high): %d hops, %d between clk and clk_ctrl, worst hold %.1f ps (%.1f on a crossing), PASS" \
  $hops $crossings [lindex $worst_hop 0] [expr {$worst_crossing eq "" ? "inf" : [lindex $worst_crossing 0]}]]
