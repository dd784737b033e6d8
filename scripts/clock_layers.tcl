# Layers of every clock net above the leaf level, from the routed wires

source flow/clock_nets.tcl
source flow/wires.tcl

set database [expr {[info exists env(DATABASE)] ? $env(DATABASE) : "build/flow/final.odb"}]
set report_file [expr {[info exists env(REPORT)] ? $env(REPORT) : "build/flow/reports/clock_layers.rpt"}]
set lowest_layer [expr {[info exists env(LOWEST_CLOCK_LAYER)] ? $env(LOWEST_CLOCK_LAYER) : "M5"}]
set highest_layer M7
# A wire below the lowest layer counts as pin access when both its ends lie within this reach of
# the same pin of the net (the via stack and its landing jogs).
set pin_reach_um 1.0

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($pin_reach_um * $dbu)}]
set lowest [[$tech findLayer $lowest_layer] getRoutingLevel]
set highest [[$tech findLayer $highest_layer] getRoutingLevel]

set nets [clock_tree_nets]
set checked 0
set leaves 0
set faults {}
set lines {}
dict for {name info} $nets {
  lassign $info level leaf gated
  if {$leaf} {
    incr leaves
    continue
  }
  incr checked
  set net [$block findNet $name]
  lassign [wire_layers $net $reach $lowest] lengths stray
  set used {}
  set top 0
  foreach layer [lsort -dictionary [dict keys $lengths]] {
    lappend used [format "%s %.1f" $layer [expr {double([dict get $lengths $layer]) / $dbu}]]
    set top [expr {max($top, [[$tech findLayer $layer] getRoutingLevel])}]
  }
  set verdict ok
  if {![dict size $lengths]} {
    set verdict "no routed wire"
  } elseif {$stray > 0} {
    set verdict [format "%.1f um below %s beyond pin access" [expr {double($stray) / $dbu}] $lowest_layer]
  } elseif {$top > $highest} {
    set verdict "wire above $highest_layer"
  }
  if {$verdict ne "ok"} {
    lappend faults "$name: $verdict"
  }
  lappend lines [format "%-48s %2d %-5s %s" $name $level [expr {$gated ? "gated" : "free"}] [join $used ", "]]
  lappend lines [format "%-48s    %s" "" $verdict]
}

file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "database $database"
puts $report "clock nets above the leaf level: $checked, leaf nets: $leaves"
puts $report "allowed: $lowest_layer to $highest_layer, lower wires only within $pin_reach_um um of a pin"
puts $report ""
puts $report [format "%-48s %2s %-5s %s" net lvl kind "layers (um of wire; 0 for vias only)"]
puts $report [join $lines \n]
close $report

if {!$checked} {
  error "clock layers: no clock net above the leaf level found"
}
if {[llength $faults]} {
  error "clock layers: [llength $faults] of $checked nets fail, such as [lindex $faults 0]"
}
puts "clock layers: $checked nets above the leaf level, all on $lowest_layer to $highest_layer beyond pin access, PASS"
