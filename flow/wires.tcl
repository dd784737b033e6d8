# A routed wire as a list of events, for the scripts that walk wires

# Events, in the wire's own order: "path" where a path, junction, short or virtual wire begins,
# "via VIA" for a via at the last point (a dbVia or a dbTechVia), and "point LAYER X Y" for each
# point, in database units.
proc wire_events {wire} {
  set events {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE]
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in $starts} {
      lappend events path
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend events [list via [$decoder getVia]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend events [list via [$decoder getTechVia]]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lappend events [list point [$decoder getLayer] {*}[$decoder getPoint]]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lappend events [list point [$decoder getLayer] {*}[lrange [$decoder getPoint_ext] 0 1]]
    }
  }
  return $events
}

proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc pin_access {x0 y0 x1 y1 boxes reach} {
  foreach box $boxes {
    lassign $box left bottom right top
    set near 1
    foreach {x y} [list $x0 $y0 $x1 $y1] {
      if {$x < $left - $reach || $x > $right + $reach || $y < $bottom - $reach || $y > $top + $reach} {
        set near 0
      }
    }
    if {$near} {
      return 1
    }
  }
  return 0
}

# Wire length by layer, and the length below the routing level LOWEST that is not pin access: a
# segment is pin access when both its ends lie within REACH of the same pin of the net.
proc wire_layers {net reach lowest} {
  set lengths {}
  set stray 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $lengths $stray]
  }
  set boxes [pin_boxes $net]
  set previous {}
  foreach event [wire_events $wire] {
    switch [lindex $event 0] {
      path {
        set previous {}
      }
      via {
        set via [lindex $event 1]
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          dict incr lengths [$layer getName] 0
        }
      }
      point {
        lassign $event - layer x y
        if {[llength $previous] && [lindex $previous 2] eq $layer} {
          lassign $previous x0 y0
          set length [expr {abs($x - $x0) + abs($y - $y0)}]
          dict incr lengths [$layer getName] $length
          if {$length > 0 && [$layer getRoutingLevel] < $lowest && ![pin_access $x0 $y0 $x $y $boxes $reach]} {
            incr stray $length
          }
        }
        set previous [list $x $y $layer]
      }
    }
  }
  return [list $lengths $stray]
}
