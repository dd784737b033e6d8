# pea_tile clock pre-route: the clock nets above the leaf level, routed before every other net

# The detailed router has no layer range for a net. Global routing gives the clock nets above the
# leaf level guides on the grade's clock layers, apart from each pin's own gcell, but the router
# leaves a guide wherever a run on M2 to M4 saves it a via stack or shares a branch. In a trial it
# did so on 29 of the 101 nets with every signal net left out. This stage therefore routes these
# nets alone, before any other, while obstructions close M2 to M4 to them everywhere but in small
# windows around their own pins. The full detailed route (flow/route.tcl) then routes every other
# net around their wires, and in the trial it left them as they were.
#
# Each window reaches 0.3 um beyond its pin, inside the 1 um that the clock-layer report allows for
# pin access; wider windows joined those of neighbouring pins into longer runs (13 nets failed at
# 0.95 um, 8 at 0.5 um). A buffer's input and output pins lie within that reach of each other, so
# a net could run from its own window into the window of the buffer's other pin. The nets route in
# two batches by the parity of their level in the tree, since a buffer's input and output nets are
# one level apart, and only the windows of the batch are open. The first batch's wires below M5
# stay open in the second, with 0.12 um around them for their spacing; at 0.08 um the router saw
# them against the obstructions and began to route them again.
#
#
# A net that crosses the window of a neighbouring pin of its own batch can still drop into it; in a
# trial 3 of the 101 nets did, by 0.1 to 0.2 um. A third batch therefore routes again, alone, each
# net that the first two left with wire below the clock layers beyond pin access, as the clock-layer
# report counts it (scripts/clock_layers.tcl), with only its own pins' windows open.
#
# BATCH: 0 or 1, the nets of that level parity, or 2, the nets that the first two left with stray
# wire. INPUT and OUTPUT: databases. GUIDES: the global route's guides, written by the first batch
# and read again by the later ones and by the full detailed route, since a held net gives up its
# guides.

source flow/kit.tcl
source flow/via_keepouts.tcl
source flow/clock_nets.tcl
source flow/wires.tcl
source constraints/grade.tcl
set_thread_count 14

set batch_number $env(BATCH)
set guides $env(GUIDES)
if {$batch_number ni {0 1 2}} {
  error "BATCH must be 0, 1 or 2, not $batch_number"
}
read_db $env(INPUT)
if {$batch_number == 0} {
  if {![grt::have_routes]} {
    error "$env(INPUT) holds no global route"
  }
  write_guides $guides
} else {
  read_guides $guides
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set window_reach_um 0.3
# The clock-layer report's allowance for pin access
set pin_reach_um 1.0
lassign [split $grade(clock_layers) -] lowest_clock_layer
set lowest_level [[$tech findLayer $lowest_clock_layer] getRoutingLevel]

# Nets of this batch, and every clock net above the leaf level
set batch {}
set upper {}
dict for {name info} [clock_tree_nets] {
  lassign $info level leaf gated
  if {$leaf} continue
  lappend upper $name
  if {$batch_number < 2 && $level % 2 == $batch_number} {
    lappend batch $name
  }
}
set pin_reach [expr {round($pin_reach_um * $dbu)}]
if {$batch_number == 2} {
  foreach name $upper {
    set net [$block findNet $name]
    if {[lindex [wire_layers $net $pin_reach $lowest_level] 1] > 0} {
      lappend batch $name
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {![llength $batch]} {
    puts "clock pre-route, batch 2: no net with wire below $lowest_clock_layer beyond pin access"
    write_db $env(OUTPUT)
    exit
  }
} elseif {![llength $batch]} {
  error "clock pre-route: no clock net above the leaf level in batch $batch_number"
}

# Every other net is held as a special net without guides, so the router leaves it alone. The first
# batch's wires stay as they are in the second.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {$name in $batch} continue
  if {$name in $upper && [$net getWire] ne "NULL"} continue
  $net setSpecial
  $net clearGuides
  lappend held $net
}

# Windows around the pins of the batch, and obstructions on M2 to M4 everywhere else in the die,
# cut into horizontal strips at the windows' edges
set reach [expr {round($window_reach_um * $dbu)}]
set windows {}
foreach name $batch {
  set net [$block findNet $name]
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend boxes [$bpin getBBox]
    }
  }
  foreach box $boxes {
    lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
}

# The earlier batches' wires below the clock layers, with room for their spacing, stay open as well,
# or the router would see them inside the obstructions and route them again.
set margin [expr {round(0.12 * $dbu)}]
proc wire_windows {net lowest_level margin} {
  set windows {}
  set previous {}
  foreach event [wire_events [$net getWire]] {
    switch [lindex $event 0] {
      path {
        set previous {}
      }
      via {
        if {[llength $previous] && [[[lindex $event 1] getBottomLayer] getRoutingLevel] < $lowest_level} {
          lassign $previous x y
          lappend windows [list [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]]
        }
      }
      point {
        lassign $event - layer x y
        if {[$layer getRoutingLevel] < $lowest_level} {
          set x0 $x
          set y0 $y
          if {[llength $previous] && [lindex $previous 2] eq $layer} {
            lassign $previous x0 y0
          }
          lappend windows [list [expr {min($x, $x0) - $margin}] [expr {min($y, $y0) - $margin}] \
            [expr {max($x, $x0) + $margin}] [expr {max($y, $y0) + $margin}]]
        }
        set previous [list $x $y $layer]
      }
    }
  }
  return $windows
}
set wire_windows 0
foreach name $upper {
  if {$name in $batch} continue
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} continue
  set found [wire_windows $net $lowest_level $margin]
  incr wire_windows [llength $found]
  lappend windows {*}$found
}

set die [$block getDieArea]
set die_left [$die xMin]
set die_right [$die xMax]
set edges [list [$die yMin] [$die yMax]]
foreach window $windows {
  foreach y [list [lindex $window 1] [lindex $window 3]] {
    lappend edges [expr {max([$die yMin], min([$die yMax], $y))}]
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
  set x $die_left
  foreach span [lsort -integer -index 0 $open] {
    lassign $span left right
    if {$left > $x} {
      lappend strips [list $x $bottom [expr {min($left, $die_right)}] $top]
    }
    set x [expr {max($x, $right)}]
  }
  if {$x < $die_right} {
    lappend strips [list $x $bottom $die_right $top]
  }
}
set obstructions {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set level [$layer getRoutingLevel]
  if {$level < 2 || $level >= $lowest_level} continue
  foreach strip $strips {
    lassign $strip x0 y0 x1 y1
    if {$x1 > $x0 && $y1 > $y0} {
      lappend obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
    }
  }
}
puts "clock pre-route, batch $batch_number: [llength $batch] nets, [llength $held] nets held,\
 [expr {[llength $windows] - $wire_windows}] pin windows, $wire_windows windows on earlier wires,\
 [llength $obstructions] obstructions"

# Only markers against the obstructions are expected to stay, and they go with them. The full
# detailed route checks and repairs the rest.
set_routing_layers -signal M2-M7 -clock $grade(clock_layers)
set keepouts [add_via_keepouts]
# The third batch holds every clock wire of the first two, and in its trial their vias on M4 stood
# against the obstructions in some 630 markers that no iteration could clear. Its few nets route in
# the first pass, so it ends after one more.
set iterations [expr {$batch_number == 2 ? 1 : 10}]
detailed_route -output_drc build/flow/reports/clock_route_${batch_number}_drc.rpt -droute_end_iter $iterations -verbose 1
remove_via_keepouts $keepouts
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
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
  error "clock pre-route: [llength $unrouted] nets without wires, such as [lindex $unrouted 0]"
}
set strays {}
foreach name $upper {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL" && [lindex [wire_layers $net $pin_reach $lowest_level] 1] > 0} {
    lappend strays $name
  }
}
puts "clock pre-route, batch $batch_number: [llength $batch] nets routed; [llength $strays] routed clock nets\
 with wire below $lowest_clock_layer beyond pin access[expr {[llength $strays] ? ": [join $strays {, }]" : ""}]"
write_db $env(OUTPUT)
