# pea_tile clock reroute: clock nets above the leaf level that the detailed routes moved below the
# clock layers, routed again alone on the routed database

# The clock pre-route (flow/clock_route.tcl) leaves every clock net above the leaf level on the
# grade's clock layers, but the full detailed route and the ECO's route may rip such a net up where
# a violation lies beside it and lay it again through M2 to M4. This stage runs after the last
# route. It finds each net that has wire below the clock layers beyond pin access, as the
# clock-layer report counts it (scripts/clock_layers.tcl), and routes it again alone, as the third
# pre-route batch does:
# - every other net is held as a special net without wire or guides: its wire is detached from it
#   for the route and attached again afterwards, so that the router neither sees nor moves it;
# - within a region around the nets to route, the held wires stand as obstructions of their own
#   shapes, so that the new wires keep their spacing to them; outside it, obstructions close M2 to
#   M7, so that no new wire leaves the region;
# - inside the region, obstructions close M2 to M4 everywhere but in windows of 0.3 um around the
#   pins of the nets to route.
# The router reads the global route's guides for the nets to route (the file that the pre-route
# wrote). Every obstruction goes again before the database is written, and no other wire changes.
# With no such net, the database is written unchanged.
#
# INPUT and OUTPUT: databases. GUIDES: the global route's guides.

source flow/kit.tcl
source flow/via_keepouts.tcl
source flow/clock_nets.tcl
source flow/wires.tcl
source constraints/grade.tcl
set_thread_count 14

read_db $env(INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set window_reach [expr {round(0.3 * $dbu)}]
# The clock-layer report's allowance for pin access
set pin_reach [expr {round(1.0 * $dbu)}]
# Room around the pins and guides of the nets to route, and around the region for held shapes
set region_margin [expr {round(3.0 * $dbu)}]
set shape_margin [expr {round(1.0 * $dbu)}]
lassign [split $grade(clock_layers) -] lowest_clock_layer
set lowest_level [[$tech findLayer $lowest_clock_layer] getRoutingLevel]

proc stray_nets {upper pin_reach lowest_level} {
  set block [ord::get_db_block]
  set strays {}
  foreach name $upper {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
      error "clock reroute: $name has no wire"
    }
    if {[lindex [wire_layers $net $pin_reach $lowest_level] 1] > 0} {
      lappend strays $name
    }
  }
  return $strays
}

set upper {}
dict for {name info} [clock_tree_nets] {
  lassign $info level leaf gated
  if {!$leaf} {
    lappend upper $name
  }
}
if {![llength $upper]} {
  error "clock reroute: no clock net above the leaf level"
}
set batch [stray_nets $upper $pin_reach $lowest_level]
if {![llength $batch]} {
  puts "clock reroute: [llength $upper] clock nets above the leaf level, none with wire below $lowest_clock_layer\
 beyond pin access; database unchanged"
  write_db $env(OUTPUT)
  exit
}
puts "clock reroute: [llength $batch] of [llength $upper] clock nets with wire below $lowest_clock_layer beyond\
 pin access: [join $batch {, }]"

# Guides of the nets to route, and the region: their pins and guides with room around them
read_guides $env(GUIDES)
set boxes {}
foreach name $batch {
  set net [$block findNet $name]
  lappend boxes {*}[pin_boxes $net]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set die [$block getDieArea]
lassign [lindex $boxes 0] region_left region_bottom region_right region_top
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  set region_left [expr {min($region_left, $x0)}]
  set region_bottom [expr {min($region_bottom, $y0)}]
  set region_right [expr {max($region_right, $x1)}]
  set region_top [expr {max($region_top, $y1)}]
}
set region_left [expr {max([$die xMin], $region_left - $region_margin)}]
set region_bottom [expr {max([$die yMin], $region_bottom - $region_margin)}]
set region_right [expr {min([$die xMax], $region_right + $region_margin)}]
set region_top [expr {min([$die yMax], $region_top + $region_margin)}]

proc overlaps {x0 y0 x1 y1 left bottom right top} {
  return [expr {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom}]
}

# Held nets: wires detached, shapes near the region kept as obstructions
set obstructions {}
set held {}
set detached {}
set held_shapes 0
set near_left [expr {$region_left - $shape_margin}]
set near_bottom [expr {$region_bottom - $shape_margin}]
set near_right [expr {$region_right + $shape_margin}]
set near_top [expr {$region_top + $shape_margin}]
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {$name in $batch} {
    odb::dbWire_destroy [$net getWire]
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    # Every shape is read: the wire's bounding box is not available here.
    if {1} {
      $path_iterator begin $wire
      while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
          set shape [odb::dbWirePathShape_shape_get $path_shape]
          if {[$shape isVia]} {
            # A via's boxes on its three layers, from its origin
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            lassign [$shape getViaXY] origin_x origin_y
            set parts {}
            foreach box [$via getBoxes] {
              lappend parts [list [$box getTechLayer] [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
                [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
            }
          } else {
            set parts [list [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
          }
          foreach part $parts {
            lassign $part layer x0 y0 x1 y1
            if {![overlaps $x0 $y0 $x1 $y1 $near_left $near_bottom $near_right $near_top]} continue
            lappend obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
            incr held_shapes
          }
        }
      }
    }
    $wire detach
    lappend detached [list $wire $net]
  }
  $net setSpecial
  $net clearGuides
  lappend held $net
}

# Outside the region, M2 to M7 closed
set levels {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set level [$layer getRoutingLevel]
  if {$level >= 2 && $level <= 7} {
    lappend levels $layer
  }
}
set outer [list \
  [list [$die xMin] [$die yMin] $region_left [$die yMax]] \
  [list $region_right [$die yMin] [$die xMax] [$die yMax]] \
  [list $region_left [$die yMin] $region_right $region_bottom] \
  [list $region_left $region_top $region_right [$die yMax]]]
foreach layer $levels {
  foreach box $outer {
    lassign $box x0 y0 x1 y1
    if {$x1 > $x0 && $y1 > $y0} {
      lappend obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
    }
  }
}

# Inside it, M2 to M4 closed but for the pin windows, cut into horizontal strips at their edges
set windows {}
foreach name $batch {
  foreach box [pin_boxes [$block findNet $name]] {
    lassign $box x0 y0 x1 y1
    lappend windows [list [expr {$x0 - $window_reach}] [expr {$y0 - $window_reach}] \
      [expr {$x1 + $window_reach}] [expr {$y1 + $window_reach}]]
  }
}
set edges [list $region_bottom $region_top]
foreach window $windows {
  foreach y [list [lindex $window 1] [lindex $window 3]] {
    lappend edges [expr {max($region_bottom, min($region_top, $y))}]
  }
}
set edges [lsort -integer -unique $edges]
set strips {}
for {set i 0} {$i < [llength $edges] - 1} {incr i} {
  set bottom [lindex $edges $i]
  set top [lindex $edges $i+1]
  set open {}
  foreach window $windows {
    if {[lindex $window 1] <= $bottom && [lindex $window 3] >= $top} {
      lappend open [list [lindex $window 0] [lindex $window 2]]
    }
  }
  set x $region_left
  foreach span [lsort -integer -index 0 $open] {
    lassign $span left right
    if {$left > $x} {
      lappend strips [list $x $bottom [expr {min($left, $region_right)}] $top]
    }
    set x [expr {max($x, $right)}]
  }
  if {$x < $region_right} {
    lappend strips [list $x $bottom $region_right $top]
  }
}
foreach layer $levels {
  if {[$layer getRoutingLevel] >= $lowest_level} continue
  foreach strip $strips {
    lassign $strip x0 y0 x1 y1
    if {$x1 > $x0 && $y1 > $y0} {
      lappend obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
    }
  }
}
puts [format "clock reroute: region %.2f %.2f %.2f %.2f um, %d nets held, %d wires detached, %d held shapes\
 and %d closing obstructions" [expr {double($region_left) / $dbu}] [expr {double($region_bottom) / $dbu}] \
  [expr {double($region_right) / $dbu}] [expr {double($region_top) / $dbu}] [llength $held] \
  [llength $detached] $held_shapes [expr {[llength $obstructions] - $held_shapes}]]

# The pin access points that the earlier routes stored go first. The router reads them and then
# computes those of the changed neighbourhoods again, and in a trial it crashed writing the result
# back (signal 11 in dbITerm::setAccessPoint). From none, it computes all of them anew.
foreach iterm [$block getITerms] {
  $iterm clearPrefAccessPoints
}
set access_points 0
foreach access_point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $access_point
  incr access_points
}
puts "clock reroute: $access_points stored pin access points removed"

set_routing_layers -signal M2-M7 -clock $grade(clock_layers)
set keepouts [add_via_keepouts]
detailed_route -output_drc build/flow/reports/clock_reroute_drc.rpt -droute_end_iter 20 -verbose 1
remove_via_keepouts $keepouts
set drc_count [report_markers build/flow/reports/clock_reroute_drc.rpt]

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
foreach pair $detached {
  lassign $pair wire net
  $wire attach $net
}
foreach net $held {
  $net clearSpecial
}

set unrouted {}
foreach name $batch {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "clock reroute: [llength $unrouted] nets without wires, such as [lindex $unrouted 0]"
}
if {$drc_count} {
  error "clock reroute: $drc_count violations on the rerouted nets (build/flow/reports/clock_reroute_drc.rpt)"
}
set strays [stray_nets $upper $pin_reach $lowest_level]
if {[llength $strays]} {
  error "clock reroute: [llength $strays] clock nets still with wire below $lowest_clock_layer beyond pin access:\
 [join $strays {, }]"
}
puts "clock reroute: [llength $batch] nets routed again, 0 violations; all [llength $upper] clock nets above the\
 leaf level on $grade(clock_layers) beyond pin access"
write_db $env(OUTPUT)
