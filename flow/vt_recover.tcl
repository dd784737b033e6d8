# pea_tile threshold-voltage recovery on the routed database: slower flavours wherever timing allows

source flow/kit.tcl
source flow/clock_nets.tcl

read_db build/flow/clock_reroute.odb
read_two_corners
set_dont_use $dont_use_cells
set_estimate_rc
foreach corner {slow fast} {
  read_spef -corner $corner build/flow/tmp/clock_reroute.spef
}

set ::clock_tree_built 1
read_constraints constraints/func_aged.sdc
set_propagated_clock [all_clocks]

# AXI input hold as the shift modes count it, from the mean arrival over all registers (see the ECO)
source /opt/signoff/sdc.tcl
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready
                           s_axi_araddr* s_axi_arvalid s_axi_rready}]
set_input_delay {*}[at_mean_arrival clk] -min 0 -add_delay $axi_inputs

# Margins (ps)
# The flow's extraction of eco.odb and sign-off's of the final database gave the same worst setup
# and hold to 0.1 ps in release 1.1, and a flavour swap keeps every wire, so 2 ps covers rounding
# and the small shift of the mean clock arrival that the port budgets count from. Slew keeps the
# ECO's own target of 90 ps, so that no swap undoes its repair.
set setup_margin 2.0
set hold_margin 2.0
set slew_margin 10.0

# Figures before and after
# The SLVT share leaves out taps and fill, as scripts/vt_share.tcl does.
proc vt_figures {} {
  set counts {L 0 R 0 SL 0}
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
      dict incr counts $flavour
    }
  }
  sta::redirect_string_begin
  report_power -scene slow -format json -digits 6
  set power [sta::redirect_string_end]
  regexp {"Total": \{[^\}]*"leakage": ([-\d.e+]+)} $power -> leakage
  set figures [dict create \
    slvt [expr {100.0 * [dict get $counts SL] / ([dict get $counts L] + [dict get $counts R] + [dict get $counts SL])}] \
    leakage [expr {$leakage * 1e3}] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
  foreach {key corner side} {setup slow max hold_slow slow min hold_fast fast min} {
    dict set figures $key [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
  }
  return $figures
}
set before [vt_figures]

# Clock tree cells and clock gates keep their flavour
# OpenDB escapes the brackets in instance names and OpenSTA does not, so the names are compared
# without the backslashes.
set clock_cells {}
dict for {name info} [clock_tree_nets] {
  set driver [[[ord::get_db_block] findNet $name] getFirstOutput]
  if {$driver ne "NULL"} {
    dict set clock_cells [string map {\\ {}} [[$driver getInst] getName]] 1
  }
}

# Every other cell one flavour slower
# Each cell is swapped first and reverted later where a path needs it back, so the revert order
# decides which cells keep the slower flavour. Leakage is read per instance at SS before and after
# the swap, each in a loop of its own, because a netlist change makes OpenSTA propagate the
# activities again at the next power query.
set scene [sta::find_scene slow]
set original {}
set cell_of {}
set slower_cell {}
set saving {}
set clock_kept 0
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  if {[dict exists $clock_cells $name] || [string match ICG* $master]} {
    incr clock_kept
    continue
  }
  if {[regsub {_SL$} $master {_L} slower] == 0 && [regsub {_L$} $master {_R} slower] == 0} continue
  set cell [lindex [get_lib_cells -quiet */$slower] 0]
  if {$cell eq "" || [get_property $cell dont_use]} continue
  set barred 0
  foreach pattern $dont_use_cells {
    if {[string match $pattern $slower]} {
      set barred 1
    }
  }
  if {$barred} continue
  dict set original $name $master
  dict set cell_of $name $inst
  dict set slower_cell $name $cell
  dict set saving $name [lindex [sta::instance_power $inst $scene] 2]
}
dict for {name inst} $cell_of {
  replace_cell $inst [dict get $slower_cell $name]
}
dict for {name inst} $cell_of {
  dict set saving $name [expr {[dict get $saving $name] - [lindex [sta::instance_power $inst $scene] 2]}]
}
set candidates [dict size $original]
set candidates_slvt [llength [lsearch -all [dict values $original] *_SL]]
puts "vt recovery: $candidates cells one flavour slower, $candidates_slvt of them SLVT; $clock_kept clock tree cells and gates kept"

proc revert {name} {
  global original cell_of
  replace_cell [dict get $cell_of $name] [lindex [get_lib_cells */[dict get $original $name]] 0]
  dict unset original $name
}

# Paths below a slack, worst first, each with the largest arc delay of every cell on it
proc paths_below {side margin} {
  sta::redirect_string_begin
  report_checks -path_delay $side -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1 \
    -format full -digits 3
  set report [sta::redirect_string_end]
  set paths {}
  foreach text [lrange [split [string map {Startpoint: \x01} $report] \x01] 1 end] {
    if {![regexp {(-?[\d.]+)\s+slack \((?:VIOLATED|MET)\)} $text -> slack] ||
        ![regexp {Endpoint: (\S+)} $text -> endpoint]} {
      error "vt recovery: unparsed path in the $side report: [string range $text 0 200]"
    }
    set delays {}
    foreach {line delay inst} [regexp -all -inline -line {^\s+(-?[\d.]+)\s+-?[\d.]+\s+[\^v]\s+(\S+)/\w+\s+\(\w+\)$} $text] {
      if {![dict exists $delays $inst] || $delay > [dict get $delays $inst]} {
        dict set delays $inst $delay
      }
    }
    lappend paths [list $slack $endpoint $delays]
  }
  return [lsort -real -index 0 [lsort -index 1 $paths]]
}

# Setup repair
# A reverted cell is taken to give back about 15% of its present delay from LVT to SLVT, and 18%
# from RVT to LVT, at SS. On each failing path the cells that return the most delay for the least
# leakage go back first, until the deficit, with a quarter more and 0.5 ps, is covered. Reverts
# made for a path earlier in the list count for it.
proc repair_setup {margin} {
  global original saving
  for {set round 1} {$round <= 60} {incr round} {
    set paths [paths_below max $margin]
    if {![llength $paths]} {
      return
    }
    set reverted {}
    foreach path $paths {
      lassign $path slack endpoint delays
      set need [expr {($margin - $slack) * 1.25 + 0.5}]
      set choices {}
      dict for {inst delay} $delays {
        if {[dict exists $reverted $inst]} {
          set need [expr {$need - [dict get $reverted $inst]}]
        } elseif {[dict exists $original $inst] && $delay > 0} {
          set share [expr {[string match *_SL [dict get $original $inst]] ? 0.15 : 0.18}]
          set gain [expr {$delay * $share}]
          lappend choices [list [expr {[dict get $saving $inst] / $gain}] $inst $gain]
        }
      }
      # Past 40 rounds every swapped cell on a failing path goes back, to end the loop.
      foreach choice [lsort -real -index 0 [lsort -index 1 $choices]] {
        if {$need <= 0 && $round <= 40} break
        lassign $choice ratio inst gain
        dict set reverted $inst $gain
        set need [expr {$need - $gain}]
      }
    }
    if {![dict size $reverted]} {
      error "vt recovery: [llength $paths] paths below $margin ps setup slack, such as [lindex $paths 0 1], with no swapped cell"
    }
    foreach inst [lsort [dict keys $reverted]] {
      revert $inst
    }
    puts [format "vt recovery: setup round %d, %d paths below %.1f ps (worst %.1f ps), %d cells back" \
      $round [llength $paths] $margin [lindex $paths 0 0] [dict size $reverted]]
  }
  error "vt recovery: setup still below $margin ps after 60 rounds"
}

# Hold repair
# Slower data cells only add delay on a hold path. What can take hold away is a swapped capture
# flop, with its own hold time, and swapped side loads, whose smaller pin capacitance speeds the
# path's drivers. The capture flop goes back first, then the swapped side loads of the path's nets.
proc repair_hold {margin} {
  global original cell_of
  set count 0
  foreach path [paths_below min $margin] {
    lassign $path slack endpoint delays
    set capture [file dirname $endpoint]
    if {[dict exists $original $capture]} {
      revert $capture
      incr count
      continue
    }
    set loads {}
    dict for {inst delay} $delays {
      set cell [get_cells -quiet [string map {[ \\[ ] \\]} $inst]]
      if {$cell eq ""} continue
      foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
          set name [get_full_name [get_cells -of_objects $load]]
          if {[dict exists $original $name] && ![dict exists $delays $name]} {
            dict set loads $name 1
          }
        }
      }
    }
    if {![dict size $loads]} {
      error "vt recovery: hold at $endpoint is $slack ps, with no swapped cell to take back"
    }
    foreach name [lsort [dict keys $loads]] {
      revert $name
      incr count
    }
  }
  return $count
}

# Slew and capacitance
# A slower driver gives a longer transition, and a flavour can have its own capacitance limit. The
# driver of every pin over the slew limit less the margin, or over its capacitance limit, goes back.
proc repair_electrical {margin} {
  global grade original
  set_max_transition [expr {$grade(data_transition) - $margin}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set_max_transition $grade(data_transition) [current_design]
  set drivers {}
  set matches [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $report]
  if {[llength $matches] / 2 != [regexp -all {\(VIOLATED\)} $report]} {
    error "vt recovery: [regexp -all {\(VIOLATED\)} $report] violations in the slew and capacitance report, [expr {[llength $matches] / 2}] parsed"
  }
  foreach {line name} $matches {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $pin]} {
      error "vt recovery: no pin $name of the slew and capacitance report"
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [get_full_name [get_cells -of_objects $driver]]
      if {[dict exists $original $inst]} {
        dict set drivers $inst 1
      }
    }
  }
  foreach name [lsort [dict keys $drivers]] {
    revert $name
  }
  return [dict size $drivers]
}

# Repair until a whole pass reverts nothing
# The shift modes' scan hops are timed as in scripts/scan_crossings.tcl, with scan_en held high:
# test_mode would hold the clock gates open, and OpenSTA passes no clock edge through such a gate.
# Hold needs no period, so the functional clocks serve. Every other shift-mode path runs at 10 ns,
# where setup has nanoseconds to spare, and slower data cells only help its hold.
for {set pass 1} {$pass <= 10} {incr pass} {
  repair_setup $setup_margin
  set electrical [repair_electrical $slew_margin]
  set hold [repair_hold $hold_margin]
  set_case_analysis 1 [get_ports scan_en]
  set scan_hold [repair_hold $hold_margin]
  set_case_analysis 0 [get_ports scan_en]
  puts "vt recovery: pass $pass, $electrical cells back for slew or capacitance, $hold for hold, $scan_hold for hold on scan hops"
  if {$electrical + $hold + $scan_hold == 0} break
}
if {$pass > 10} {
  error "vt recovery: no stable set of swaps after 10 passes"
}

# Full update and check
# Incremental updates can leave OpenSTA's worst-slack summary stale, so every arrival is computed
# afresh before the figures are read.
sta::arrivals_invalid
set after [vt_figures]
set_case_analysis 1 [get_ports scan_en]
sta::arrivals_invalid
set scan_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set_case_analysis 0 [get_ports scan_en]
sta::arrivals_invalid

set faults {}
if {[dict get $after setup] < $setup_margin} {
  lappend faults [format "setup %.1f ps" [dict get $after setup]]
}
foreach key {hold_slow hold_fast} {
  if {[dict get $after $key] < $hold_margin} {
    lappend faults [format "%s %.1f ps" $key [dict get $after $key]]
  }
}
if {$scan_hold < $hold_margin} {
  lappend faults [format "hold on scan hops %.1f ps" $scan_hold]
}
if {[dict get $after slew] || [dict get $after capacitance]} {
  lappend faults "[dict get $after slew] slew and [dict get $after capacitance] capacitance violations"
}
if {[llength $faults]} {
  error "vt recovery: below the margins after repair: [join $faults {, }]"
}

write_db build/flow/vt_recover.odb

# Reports
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > build/flow/reports/vt_recover_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -scenes fast -digits 1 > build/flow/reports/vt_recover_hold_fast.rpt
set swaps [open build/flow/reports/vt_recover_swaps.rpt w]
foreach name [lsort [dict keys $original]] {
  puts $swaps "$name [dict get $original $name] [get_property [dict get $cell_of $name] ref_name]"
}
close $swaps

# Summary
set slvt_swaps [llength [lsearch -all [dict values $original] *_SL]]
puts "vt recovery: cells swapped: $slvt_swaps SLVT to LVT, [expr {[dict size $original] - $slvt_swaps}] LVT to RVT"
puts [format "vt recovery: SLVT share %.1f%% before, %.1f%% after" [dict get $before slvt] [dict get $after slvt]]
puts [format "vt recovery: leakage at SS %.3f mW before, %.3f mW after" [dict get $before leakage] [dict get $after leakage]]
foreach {key label} {setup "setup at SS" hold_slow "hold at SS" hold_fast "hold at FF"} {
  puts [format "vt recovery: worst %s %.1f ps before, %.1f ps after" $label [dict get $before $key] [dict get $after $key]]
}
puts [format "vt recovery: worst hold on scan hops (scan_en high) %.1f ps after" $scan_hold]
puts "vt recovery: [dict get $after slew] slew and [dict get $after capacitance] capacitance violations after"
