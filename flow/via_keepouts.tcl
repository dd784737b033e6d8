# V1 keep-outs at the corners of the clock gates' own pin vias

# The deck's V1.S.2 wants 23 nm corner to corner between two V1 with M2 end caps. The clock gates
# carry V1 in their CLK and GCLK pins, and the router puts its own V1 onto the pins' M1 beside
# them, on the same net, where it checks no cut spacing. Small obstructions on V1 at the four
# corners of every such via keep the router's cuts out of those corners.
# The keep-outs are taken off again after routing, so that they never reach the DEF or the GDS.
proc add_via_keepouts {{pattern ICG*}} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set cut [$tech findLayer V1]
  set reach [expr {round(0.023 * [$block getDbUnitsPerMicron])}]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} continue
    set bbox [$inst getBBox]
    set origin_x [$bbox xMin]
    set origin_y [$bbox yMin]
    set width [$bbox getDX]
    set height [$bbox getDY]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
      error "[$inst getName]: orientation $orient"
    }
    foreach mterm [[$inst getMaster] getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne $cut} continue
          if {$orient in {MY R180}} {
            set x0 [expr {$origin_x + $width - [$box xMax]}]
            set x1 [expr {$origin_x + $width - [$box xMin]}]
          } else {
            set x0 [expr {$origin_x + [$box xMin]}]
            set x1 [expr {$origin_x + [$box xMax]}]
          }
          if {$orient in {MX R180}} {
            set y0 [expr {$origin_y + $height - [$box yMax]}]
            set y1 [expr {$origin_y + $height - [$box yMin]}]
          } else {
            set y0 [expr {$origin_y + [$box yMin]}]
            set y1 [expr {$origin_y + [$box yMax]}]
          }
          foreach {ax0 ay0 ax1 ay1} [list \
            [expr {$x0 - $reach}] [expr {$y0 - $reach}] $x0 $y0 \
            $x1 [expr {$y0 - $reach}] [expr {$x1 + $reach}] $y0 \
            [expr {$x0 - $reach}] $y1 $x0 [expr {$y1 + $reach}] \
            $x1 $y1 [expr {$x1 + $reach}] [expr {$y1 + $reach}]] {
            lappend keepouts [odb::dbObstruction_create $block $cut $ax0 $ay0 $ax1 $ay1]
          }
        }
      }
    }
  }
  puts "via keep-outs: [llength $keepouts] at the pin vias of $pattern cells"
  return $keepouts
}

proc remove_via_keepouts {keepouts} {
  foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
  }
}
