# Scan chains in clock-tree order, after the tree is built
# Sourced by the repair stage with the tree's clocks propagated. Each chain keeps its flops, its
# ports and its synchronizer pairs, and only the order changes: taps latest first, within a tap its
# leaves latest first, and within a leaf the flops by position. Every hop between leaves then goes
# to a flop that is clocked no later than the one it leaves, so it gains the skew for hold.

set block [ord::get_db_block]
set chain_count 16

proc scan_master {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# Driver of a scan input through the repeaters on its net
proc scan_source {net} {
  set repeaters {}
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan order: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[scan_master $inst]} {
      return [list $inst $repeaters $net]
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      error "scan order: [$net getName] is driven by [$inst getName] ([[$inst getMaster] getName])"
    }
    lappend repeaters $inst
    set net [[$inst findITerm A] getNet]
  }
  return [list "" $repeaters $net]
}

# Chains as stitched, from scan_out back to scan_in
set chains {}
set repeaters {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops {}
  set net [[[$block findInst scan_out_buffer$chain] findITerm A] getNet]
  while 1 {
    lassign [scan_source $net] flop passed net
    lappend repeaters {*}$passed
    if {$flop eq ""} break
    if {[llength $flops] > 1000} {
      error "scan order: chain $chain does not reach scan_in\[$chain\]"
    }
    lappend flops $flop
    set net [[$flop findITerm SI] getNet]
  }
  if {[[lindex [$net getBTerms] 0] getName] ne "scan_in\[$chain\]"} {
    error "scan order: chain $chain starts at [$net getName]"
  }
  lappend chains [lreverse $flops]
}

# Leaf, tap and early arrival at FF of every flop
# arrival_min_rise is the earliest over both corners, which is the fast one's.
set leaf_arrivals {}
set tap_arrivals {}
set flop_info {}
foreach flop [concat {*}$chains] {
  set leaf [[$flop findITerm CLK] getNet]
  set leaf_driver [[$leaf getFirstOutput] getInst]
  set tap_input [expr {[$leaf_driver findITerm A] ne "NULL" ? [$leaf_driver findITerm A] : [$leaf_driver findITerm CLK]}]
  set tap [[$tap_input getNet] getName]
  set arrival [get_property [get_pins [$flop getName]/CLK] arrival_min_rise]
  if {![string is double -strict $arrival]} {
    error "scan order: no clock arrival at [$flop getName]/CLK"
  }
  dict lappend leaf_arrivals [$leaf getName] $arrival
  dict lappend tap_arrivals $tap $arrival
  set box [$flop getBBox]
  dict set flop_info [$flop getName] [list [$leaf getName] $tap [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}] $arrival]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[scan_master $inst]} {
    incr scan_flops
  }
}
if {$scan_flops != [dict size $flop_info]} {
  error "scan order: [dict size $flop_info] of $scan_flops scan flops are in a chain"
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
dict for {name values} $leaf_arrivals {
  dict set leaf_arrivals $name [mean $values]
}
dict for {name values} $tap_arrivals {
  dict set tap_arrivals $name [mean $values]
}

# New order
# A synchronizer's second stage stays right behind its first stage. Within a leaf the flops snake
# along rows of the placement grid.
set row_height [expr {2 * 270}]
set orders {}
foreach flops $chains {
  set units {}
  foreach flop $flops {
    set name [$flop getName]
    if {[regexp {/second_stage} $name]} continue
    set members [list $flop]
    if {[regexp {^(.*)/first_stage(.*)$} $name -> parent suffix]} {
      set partner [$block findInst $parent/second_stage$suffix]
      if {$partner eq "NULL" || [lsearch -exact $flops $partner] < 0} {
        error "scan order: $name has no second stage in its chain"
      }
      lappend members $partner
    }
    lassign [dict get $flop_info $name] leaf tap x y arrival
    set row [expr {$y / $row_height}]
    lappend units [list [expr {-[dict get $tap_arrivals $tap]}] $tap [expr {-[dict get $leaf_arrivals $leaf]}] $leaf \
      $row [expr {$row % 2 ? -$x : $x}] $members]
  }
  foreach index {5 4 3 2 1 0} type {integer integer ascii real ascii real} {
    set units [lsort -$type -index $index $units]
  }
  set order [concat {*}[lmap unit $units {lindex $unit end}]]
  if {[llength $order] != [llength $flops]} {
    error "scan order: a chain lost flops"
  }
  lappend orders $order
}

# Restitch
set hops 0
set leaf_steps 0
set tap_steps 0
set latest_step -1e9
foreach order $orders {
  foreach flop $order {
    [$flop findITerm SI] disconnect
  }
}
set chain 0
foreach order $orders {
  set previous [$block findNet "scan_in\[$chain\]"]
  set previous_info ""
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    set info [dict get $flop_info [$flop getName]]
    if {$previous_info ne ""} {
      incr hops
      if {[lindex $info 0] ne [lindex $previous_info 0]} {
        incr leaf_steps
      }
      if {[lindex $info 1] ne [lindex $previous_info 1]} {
        incr tap_steps
      }
      set latest_step [expr {max($latest_step, [lindex $info 4] - [lindex $previous_info 4])}]
    }
    set previous_info $info
  }
  [[$block findInst scan_out_buffer$chain] findITerm A] connect $previous
  incr chain
}

# Repeaters left without a load
# A repeater that drove only scan inputs goes, and then the one before it. They go in name order:
# sorted as database handles, they went in the order of their memory addresses, which changed from
# run to run, and so did the numbering of every cell and net that the repair made afterwards.
set removed 0
set repeaters [lmap name [lsort -unique [lmap repeater $repeaters {$repeater getName}]] {$block findInst $name}]
while 1 {
  set kept {}
  foreach repeater $repeaters {
    set output [[$repeater findITerm Y] getNet]
    set loads [llength [$output getBTerms]]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} {
      lappend kept $repeater
      continue
    }
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $output
    incr removed
  }
  if {[llength $kept] == [llength $repeaters]} break
  set repeaters $kept
}
puts [format "scan order: %d chains of %d to %d flops, %d hops, %d between leaves, %d between taps, %d repeaters removed" \
  $chain_count [tcl::mathfunc::min {*}[lmap order $orders {llength $order}]] \
  [tcl::mathfunc::max {*}[lmap order $orders {llength $order}]] $hops $leaf_steps $tap_steps $removed]
puts [format "scan order: a hop's capturing flop is at most %.1f ps later than its launching one (FF, early arrival)" $latest_step]
