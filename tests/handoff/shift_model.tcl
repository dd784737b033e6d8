# Damaged copy of a Liberty model: every setup constraint later by the given amount
# tclsh tests/handoff/shift_model.tcl MODEL COPY SHIFT_PS

lassign $argv model copy shift
set input [open $model]
set lines [split [read $input] \n]
close $input

set kind ""
set shifted 0
set output [open $copy w]
foreach line $lines {
  if {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> kind]} {
  } elseif {$kind eq "setup_rising" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head value tail]} {
    set line "$head[format %.5f [expr {$value + $shift}]]$tail"
    incr shifted
  }
  puts $output $line
}
close $output
if {!$shifted} {
  error "no setup constraint found in $model"
}
puts "shifted $shifted setup constraints of $model by $shift ps into $copy"
