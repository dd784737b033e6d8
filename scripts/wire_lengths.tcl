# Pin distance and routed length by layer of every two-pin signal net, for the wire estimate's calibration

set database [expr {[info exists env(DATABASE)] ? $env(DATABASE) : "build/flow/route.odb"}]
set output [expr {[info exists env(OUTPUT)] ? $env(OUTPUT) : "build/flow/reports/wire_lengths.csv"}]

source flow/wires.tcl

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set file [open $output w]
puts $file "net,distance_um,layer_lengths_um"
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 2} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  lassign [centre [lindex $iterms 0]] x0 y0
  lassign [centre [lindex $iterms 1]] x1 y1
  set distance [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]

  set lengths {}
  set previous {}
  foreach event [wire_events $wire] {
    switch [lindex $event 0] {
      path {
        set previous {}
      }
      point {
        lassign $event - layer x y
        set layer [$layer getName]
        if {[llength $previous] && [lindex $previous 2] eq $layer} {
          dict incr lengths $layer [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
        }
        set previous [list $x $y $layer]
      }
    }
  }
  set parts [lmap {layer length} $lengths {format "%s:%.3f" $layer [expr {double($length) / $dbu}]}]
  puts $file [format "%s,%.3f,%s" [$net getName] $distance [join $parts " "]]
  incr count
}
close $file
puts "wire lengths: $count two-pin nets written to $output"
