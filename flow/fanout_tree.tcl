# Buffer trees for the static test nets
# scan_en reaches every flop and test_mode every clock gate. repair_design re-estimates the
# whole Steiner tree of such a net after each buffer it inserts, which takes tens of minutes at
# 8,000 loads, so the placed loads are grouped here, by tile and then in runs of max_fanout, and
# repair_design only trims the rest. Buffers above the leaves are larger, for the longer wires.
# repair_design leaves nets under case analysis alone, so the trees of scan_en and test_mode must
# meet the slew limit unaided. They take branch_fanout, with tiles that double at each level, and
# end in one buffer. Trees with tiles four times larger at each level left 67 test-net inputs at
# 140 to 360 ps, on branches that spanned 160 um.

proc build_fanout_tree {net_name tile_um max_fanout {branch_fanout 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set branch_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set net [$block findNet $net_name]

  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }

  set level 0
  set fanout $max_fanout
  set growth [expr {$branch_fanout ? 2 : 4}]
  while {[llength $loads] > ($branch_fanout ? 1 : $max_fanout)} {
    set tile [expr {round($tile_um * $dbu)}]
    set groups {}
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend groups "[expr {$x / $tile}]_[expr {$y / $tile}]" [list $iterm $x $y]
    }

    set master [expr {$level ? $branch_master : $leaf_master}]
    set next {}
    set buffers 0
    dict for {key members} $groups {
      set members [lsort -integer -index 1 [lsort -integer -index 2 $members]]
      for {set first 0} {$first < [llength $members]} {incr first $fanout} {
        set name ${net_name}_tree${level}_${key}_$first
        set branch [odb::dbNet_create $block $name]
        set buffer [odb::dbInst_create $block $master ${name}_buffer]
        set x_sum 0
        set y_sum 0
        set chunk [lrange $members $first [expr {$first + $fanout - 1}]]
        foreach member $chunk {
          lassign $member iterm x y
          $iterm connect $branch
          incr x_sum $x
          incr y_sum $y
        }
        set count [llength $chunk]
        set x [expr {min(max($x_sum / $count, [$core xMin]), [$core xMax] - 2000)}]
        set y [expr {min(max($y_sum / $count, [$core yMin]), [$core yMax] - 1000)}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $branch
        [$buffer findITerm A] connect $net
        lappend next [$buffer findITerm A]
        incr buffers
      }
    }
    puts "fanout tree: $net_name level $level, $buffers buffers for [llength $loads] loads"
    set loads $next
    set tile_um [expr {$tile_um * $growth}]
    if {$branch_fanout} {
      set fanout $branch_fanout
    }
    incr level
  }
}
