# ASAP7 views and parasitic estimates shared by the stages

set platform_dir $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour {L R SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macro_lefs [list $platform_dir/lef/fakeram_256x64.lef $platform_dir/lef/fakeram7_256x32.lef]

# Slow corner (SS, 0.63 V, 100 C); the SRAMs have a typical view only
set slow_libs {}
foreach flavour {LVT RVT SLVT} {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
lappend slow_libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x32.lib

# Fast corner (FF, 0.77 V, 0 C), cells only
set fast_cell_libs {}
foreach flavour {LVT RVT SLVT} {
  lappend fast_cell_libs \
    $lib_dir/asap7sc7p5t_AO_${flavour}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${flavour}_FF_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavour}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavour}_FF_nldm_220123.lib
}

# The same cells are barred as in synthesis, the scan flops aside
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

proc read_slow_corner {} {
  global slow_libs
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

# Both corners in one session, as scenes slow and fast
# OpenSTA keeps one library of a name, so the fast corner reads renamed run-time copies of the SRAM views.
proc read_two_corners {} {
  global slow_libs fast_cell_libs lib_dir
  set fast_libs $fast_cell_libs
  file mkdir build/flow/tmp
  foreach macro {fakeram_256x64 fakeram7_256x32} {
    set input [open $lib_dir/$macro.lib]
    set text [read $input]
    close $input
    set copy build/flow/tmp/${macro}_fast.lib
    set output [open $copy w]
    puts -nonewline $output [regsub "library\\s*\\(\\s*$macro\\s*\\)" $text "library (${macro}_fast)"]
    close $output
    lappend fast_libs $copy
  }
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
}

# Clock-tree buffers and gates stay put in a detailed placement after the tree. Moving one rips up
# a net with the clock NDR in an incremental global route, whose usage count then underflows (GRT-0228).
proc hold_clock_cells {} {
  set held {}
  dict for {name info} [clock_tree_nets] {
    set driver [[[ord::get_db_block] findNet $name] getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  return $held
}

proc release_clock_cells {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

proc read_fast_corner {} {
  global fast_cell_libs lib_dir
  foreach lib [concat $fast_cell_libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x32.lib] {
    read_liberty $lib
  }
}

# Wire parasitics for estimates before routing
# The platform estimates clock wires at 51 ohm/um; the clock tree is routed on M5 to M7, so clocks take M5's figures.
proc set_estimate_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Constraints
# OpenSTA only warns about a name that matches nothing; the flow stops on it instead.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "$sdc: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING STA-.*$} $log]
  if {[llength $warnings]} {
    error "$sdc: [llength $warnings] warnings while reading, such as [lindex $warnings 0]"
  }
}

# check_setup counts an endpoint that only a set_max_delay bounds (the reset synchronizers' first
# stages) as unconstrained, so each one it lists must show no timed path to count as a fault.
proc check_constrained {report} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set found [sta::redirect_string_end]
  set faults {}
  foreach line [split $found \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning: There are * unconstrained endpoints." $line]} continue
    set pins [get_pins -quiet $line]
    if {[llength $pins] == 1} {
      sta::redirect_string_begin
      report_checks -to $pins -format end
      set timed [sta::redirect_string_end]
      if {[regexp {\((MET|VIOLATED)\)} $timed]} continue
    }
    lappend faults $line
  }
  set file [open $report w]
  puts $file [join $faults \n]
  close $file
  if {[llength $faults]} {
    error "check_setup found unconstrained or unclocked logic, see $report:\n[join [lrange $faults 0 9] \n]"
  }
}

# Every cell's supply pins on VDD and VSS
proc check_supplies {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are not on VDD or VSS, such as [lrange $open 0 4]"
  }
}

proc report_placed_timing {report} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set summary [format "wns %.1f ps, tns %.1f ps" [expr {min($wns, 0.0)}] $tns]
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin} -digits 1 > $report
  report_tns -digits 1 >> $report
  report_wns -digits 1 >> $report
  report_worst_slack -max -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  puts "placed timing (func_aged, SS): $summary"
}

# Macros inside the core, on the manufacturing grid, in R0 or MY, apart from each other
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[$block getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
      lappend faults "$name is not placed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name stands in [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if {[$other getId] <= [$inst getId]} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macros: [join $faults {; }]"
  }
}

# SLVT share
# ABC maps to SLVT freely, beyond the limit of 28% of the cells. Cells with 100 ps of slack or
# more go back to LVT of the same footprint, most slack first, until the share is at most target.
proc recover_slvt {target} {
  set cells 0
  set candidates {}
  foreach inst [get_cells *] {
    set name [get_property $inst ref_name]
    if {[string match TAPCELL* $name] || ![string match *_ASAP7_75t_* $name]} continue
    incr cells
    if {![string match *_SL $name]} continue
    set slack 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set pin_slack [get_property $pin slack_max]
      if {[string is double -strict $pin_slack]} {
        set slack [expr {min($slack, $pin_slack)}]
      }
    }
    lappend candidates [list $slack $inst [string range $name 0 end-2]L]
  }
  set slvt [llength $candidates]
  set limit [expr {int($target * $cells)}]
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack inst lvt
    if {$slvt <= $limit || $slack < 100} break
    replace_cell $inst [get_lib_cells */$lvt]
    incr slvt -1
  }
  puts [format "SLVT share: %d of %d cells, %.1f%% (from %.1f%%)" $slvt $cells \
    [expr {100.0 * $slvt / $cells}] [expr {100.0 * [llength $candidates] / $cells}]]
}

# Worst setup at SS and hold at SS and FF, with both corners loaded
proc report_corner_slacks {stage} {
  foreach {corner side} {slow max slow min fast min} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
    puts [format "%s: worst %s slack at %s %.1f ps" $stage [expr {$side eq "max" ? "setup" : "hold"}] $corner $slack]
  }
  puts [format "%s: setup tns %.1f ps" $stage [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}

# Markers in a router's DRC or congestion report; a missing report has none
proc report_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}

# Parasitics for the reports on a database
# A routed database is extracted, anything earlier is estimated from placement. Returns 1 when
# the wires were extracted.
proc load_report_parasitics {spef} {
  global platform_dir
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
      file mkdir [file dirname $spef]
      write_spef $spef
      read_spef $spef
      return 1
    }
  }
  estimate_parasitics -placement
  return 0
}
