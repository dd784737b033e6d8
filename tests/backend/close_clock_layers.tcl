# Damaged copy of a routed database for the clock reroute's negative test: M5 to M7 closed by
# obstructions over the pins of NET and 5 um around them, so that the net cannot be routed again on
# the clock layers

read_db $env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $env(NET)]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  error "$env(NET) is not a routed net of $env(DATABASE)"
}
set boxes {}
foreach iterm [$net getITerms] {
  lappend boxes [$iterm getBBox]
}
set box [lindex $boxes 0]
set left [$box xMin]
set bottom [$box yMin]
set right [$box xMax]
set top [$box yMax]
foreach box $boxes {
  set left [expr {min($left, [$box xMin])}]
  set bottom [expr {min($bottom, [$box yMin])}]
  set right [expr {max($right, [$box xMax])}]
  set top [expr {max($top, [$box yMax])}]
}
set margin [expr {5 * $dbu}]
foreach name {M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $name] [expr {$left - $margin}] [expr {$bottom - $margin}] \
    [expr {$right + $margin}] [expr {$top + $margin}]
}
puts [format "closed M5 to M7 over %.2f %.2f %.2f %.2f um" [expr {double($left - $margin) / $dbu}] \
  [expr {double($bottom - $margin) / $dbu}] [expr {double($right + $margin) / $dbu}] [expr {double($top + $margin) / $dbu}]]
write_db $env(OUTPUT)
