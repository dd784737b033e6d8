# pea_tile clock reroute: clock nets above the leaf level that the detailed routes moved below the
# clock layers, routed again alone on the routed database

# The clock pre-route (flow/clock_route.tcl) leaves every clock net above the leaf level on the
# grade's clock layers, but the full detailed route and the ECO's route may rip such a net up where
# a violation lies beside it and lay it again through M2 to M4. This stage runs after the last
# route. It finds each net that has wire below the clock layers beyond pin access, as the
# clock-layer report counts it (scripts/clock_layers.tcl), and routes each such net again alone:
# - every other net is held as a special net without wire or guides: its wire is detached from it
#   for the route and attached again afterwards, so that the router neither sees nor moves it;
# - within a region around the net's pins and guides, the held wires stand as obstructions of their
#   own shapes and patches, so that the new wire keeps its spacing to them; outside it,
#   obstructions close M2 to M7, so that the new wire stays in the region;
# - inside the region, obstructions close M2 to M4 everywhere but in windows of 0.3 um around the
#   net's pins.
# The router reads the global route's guides (the file that the pre-route wrote). Every
# obstruction goes again before the next net, and no other wire changes. The regions go to REGIONS,
# where flow/clock_reroute_check.tcl counts the router's violations in them before and after, each
# in a session of its own. With no such net, the database is written unchanged.
#
# INPUT and OUTPUT: databases. GUIDES: the global route's guides. REGIONS: a list of the nets
# routed again and their regions.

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
set region_margin [expr {round(3.0 * $dbu)}]
set shape_margin [expr {round(1.0 * $dbu)}]
lassign [split $grade(clock_layers) -] lowest_clock_layer
set lowest_level [[$tech findLayer $lowest_clock_layer] getRoutingLevel]
set reports build/flow/reports

proc stray_nets {names pin_reach lowest_level} {
  set block [ord::get_db_block]
  set strays {}
  foreach name $names {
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

proc overlaps {x0 y0 x1 y1 left bottom right top} {
  expr {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom}
}

# Every shape of a wire as {layer x0 y0 x1 y1}: segments and vias from the path iterator, and the
# router's patches, which that iterator skips, from the wire's own RECT entries (an offset box from
# the last point, in the entry and the three operands after it)
proc wire_shapes {wire} {
  set shapes {}
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] origin_x origin_y
        foreach box [$via getBoxes] {
          lappend shapes [list [$box getTechLayer] [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
            [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
        }
      } else {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  set offsets {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
    }
  }
  if {![llength $offsets]} {
    return $shapes
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {}
  set patches 0
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint_ext] 0 1]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lassign $point x y
      lassign [lindex $offsets $patches] left bottom right top
      lappend shapes [list [$decoder getLayer] [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
      incr patches
    }
  }
  if {$patches != [llength $offsets]} {
    error "clock reroute: [[$wire getNet] getName] has [llength $offsets] patches, and $patches were decoded"
  }
  return $shapes
}

# Clock nets above the leaf level, and those with stray wire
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
set strays [stray_nets $upper $pin_reach $lowest_level]
set regions [open $env(REGIONS) w]
if {![llength $strays]} {
  close $regions
  puts "clock reroute: [llength $upper] clock nets above the leaf level, none with wire below $lowest_clock_layer\
 beyond pin access; database unchanged"
  write_db $env(OUTPUT)
  exit
}
puts "clock reroute: [llength $strays] of [llength $upper] clock nets with wire below $lowest_clock_layer beyond\
 pin access: [join $strays {, }]"

set die [$block getDieArea]
set levels {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
    lappend levels $layer
  }
}
set_routing_layers -signal M2-M7 -clock $grade(clock_layers)

foreach name $strays {
  read_guides $env(GUIDES)
  set net [$block findNet $name]

  # Region: the net's pins and guides, with room around them
  set pins [pin_boxes $net]
  set boxes $pins
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign [lindex $boxes 0] left bottom right top
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set left [expr {min($left, $x0)}]
    set bottom [expr {min($bottom, $y0)}]
    set right [expr {max($right, $x1)}]
    set top [expr {max($top, $y1)}]
  }
  set left [expr {max([$die xMin], $left - $region_margin)}]
  set bottom [expr {max([$die yMin], $bottom - $region_margin)}]
  set right [expr {min([$die xMax], $right + $region_margin)}]
  set top [expr {min([$die yMax], $top + $region_margin)}]
  set region [list $left $bottom $right $top]
  puts $regions "$name $region"

  # Held nets: wires detached, their shapes near the region kept as obstructions
  odb::dbWire_destroy [$net getWire]
  set obstructions {}
  set held {}
  set detached {}
  set near [list [expr {$left - $shape_margin}] [expr {$bottom - $shape_margin}] \
    [expr {$right + $shape_margin}] [expr {$top + $shape_margin}]]
  foreach other [$block getNets] {
    if {[$other isSpecial] || $other eq $net} continue
    set wire [$other getWire]
    if {$wire ne "NULL"} {
      foreach shape [wire_shapes $wire] {
        lassign $shape layer x0 y0 x1 y1
        if {[overlaps $x0 $y0 $x1 $y1 {*}$near]} {
          lappend obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
        }
      }
      $wire detach
      lappend detached [list $wire $other]
    }
    $other setSpecial
    $other clearGuides
    lappend held $other
  }
  set held_shapes [llength $obstructions]

  # Outside the region, M2 to M7 closed
  set outer [list \
    [list [$die xMin] [$die yMin] $left [$die yMax]] \
    [list $right [$die yMin] [$die xMax] [$die yMax]] \
    [list $left [$die yMin] $right $bottom] \
    [list $left $top $right [$die yMax]]]
  foreach layer $levels {
    foreach box $outer {
      lassign $box x0 y0 x1 y1
      if {$x1 > $x0 && $y1 > $y0} {
        lappend obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
      }
    }
  }

  # Inside it, M2 to M4 closed but for the pin windows, cut into horizontal strips at their edges
  set windows [lmap box $pins {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $window_reach}] [expr {$y0 - $window_reach}] [expr {$x1 + $window_reach}] [expr {$y1 + $window_reach}]
  }]
  set edges [list $bottom $top]
  foreach window $windows {
    foreach y [list [lindex $window 1] [lindex $window 3]] {
      lappend edges [expr {max($bottom, min($top, $y))}]
    }
  }
  set edges [lsort -integer -unique $edges]
  set strips {}
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set strip_bottom [lindex $edges $i]
    set strip_top [lindex $edges $i+1]
    set open {}
    foreach window $windows {
      if {[lindex $window 1] <= $strip_bottom && [lindex $window 3] >= $strip_top} {
        lappend open [list [lindex $window 0] [lindex $window 2]]
      }
    }
    set x $left
    foreach span [lsort -integer -index 0 $open] {
      lassign $span span_left span_right
      if {$span_left > $x} {
        lappend strips [list $x $strip_bottom [expr {min($span_left, $right)}] $strip_top]
      }
      set x [expr {max($x, $span_right)}]
    }
    if {$x < $right} {
      lappend strips [list $x $strip_bottom $right $strip_top]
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
  puts [format "clock reroute: %s in %.2f %.2f %.2f %.2f um, %d nets held, %d wires detached, %d held shapes and\
 %d closing obstructions" $name {*}[lmap value $region {expr {double($value) / $dbu}}] [llength $held] \
    [llength $detached] $held_shapes [expr {[llength $obstructions] - $held_shapes}]]

  # The pin access points that the earlier routes stored go first. The router reads them, computes
  # those of the changed neighbourhoods again, and crashed writing the result back (signal 11 in
  # dbITerm::setAccessPoint). From none, it computes all of them anew.
  foreach iterm [$block getITerms] {
    $iterm clearPrefAccessPoints
  }
  foreach access_point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
  }

  set report $reports/clock_reroute_${name}_drc.rpt
  file delete $report
  set keepouts [add_via_keepouts]
  detailed_route -output_drc $report -droute_end_iter 20 -verbose 1
  remove_via_keepouts $keepouts
  if {![file exists $report]} {
    error "clock reroute: the router wrote no $report"
  }
  set route_markers [report_markers $report]

  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  foreach pair $detached {
    lassign $pair wire other
    $wire attach $other
  }
  foreach other $held {
    $other clearSpecial
  }

  # The new wire: present, on every pin, on the clock layers, and clean
  if {[$net getWire] eq "NULL"} {
    error "clock reroute: $name has no wire"
  }
  set points {}
  foreach event [wire_events [$net getWire]] {
    if {[lindex $event 0] eq "point"} {
      lappend points [lrange $event 2 3]
    }
  }
  foreach pin $pins {
    lassign $pin x0 y0 x1 y1
    set reached 0
    foreach point $points {
      lassign $point x y
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      error "clock reroute: the new wire of $name reaches no point of its pin at $pin"
    }
  }
  if {$route_markers} {
    error "clock reroute: $route_markers router markers on $name ($report)"
  }
  if {[llength [stray_nets [list $name] $pin_reach $lowest_level]]} {
    error "clock reroute: $name still has wire below $lowest_clock_layer beyond pin access"
  }
  puts "clock reroute: $name routed again, on every pin and with 0 router markers"
}
close $regions

set strays [stray_nets $upper $pin_reach $lowest_level]
if {[llength $strays]} {
  error "clock reroute: [llength $strays] clock nets still with wire below $lowest_clock_layer beyond pin access:\
 [join $strays {, }]"
}
puts "clock reroute: all [llength $upper] clock nets above the leaf level on $grade(clock_layers) beyond pin access"
write_db $env(OUTPUT)
