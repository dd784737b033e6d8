# Power by cell group on the final database, with leakage at every corner of the kit

source flow/kit.tcl
source flow/clock_nets.tcl

set database [expr {[info exists env(ODB)] ? $env(ODB) : "build/flow/final.odb"}]
set spef [expr {[info exists env(SPEF)] ? $env(SPEF) : "build/flow/tmp/clock_reroute.spef"}]
set activity [expr {[info exists env(ACTIVITY)] ? $env(ACTIVITY) : "build/signoff/pea_tile/activity/activity.tcl"}]
set report_file [expr {[info exists env(REPORT)] ? $env(REPORT) : "build/flow/reports/power_split.rpt"}]
set limits signoff/pea_tile.limits.toml
set started [clock seconds]

# Libraries by corner
# The SRAMs have a typical view only, and every corner reads that same view.
set corners {SS TT FF}
set sram_names {fakeram_256x64 fakeram7_256x32}
set sram_libs [lmap name $sram_names {file join $lib_dir $name.lib}]
set cell_libs(SS) [lsearch -all -inline -not -glob $slow_libs *fakeram*]
set cell_libs(TT) [string map {_SS_ _TT_} $cell_libs(SS)]
set cell_libs(FF) $fast_cell_libs

foreach file [concat [list $database $spef $activity $limits] $sram_libs $cell_libs(SS) $cell_libs(TT) $cell_libs(FF)] {
  if {![file readable $file]} {
    error "power split: missing input $file"
  }
}

# SRAM power beyond Liberty
# Sign-off adds the limits' macro_mw for each SRAM on top of what its Liberty view gives.
set allowance {}
set input [open $limits]
foreach line [split [read $input] \n] {
  if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.eE+-]+)} $line -> macro milliwatts]} {
    dict set allowance $macro $milliwatts
  }
}
close $input

# Read libraries, database, parasitics and activity
# The FF view of the simple RVT cells (the kit's 250407 file) has XOR and XNOR arcs that the SS view
# lacks, which the timer reports once for each arc. Leakage needs none of them.
suppress_message STA 1212
suppress_message STA 1111
foreach corner $corners {
  set before [lmap library [get_libs -quiet *] {get_name $library}]
  foreach lib $cell_libs($corner) {
    read_liberty $lib
  }
  set corner_cells($corner) {}
  foreach library [get_libs *] {
    if {[get_name $library] in $before} continue
    foreach cell [get_lib_cells [get_name $library]/*] {
      dict set corner_cells($corner) [get_name $cell] 1
    }
  }
}

# SRAM views for power
# With the clock-to-output arc of the kit's views (rising_edge) and no clock defined, the timer gives
# the SRAM outputs no switching power and the cells behind them no input slew, 0.26 mW less at SS on
# the workload. Sign-off reads copies with that arc made combinational, and so do we.
set scratch [expr {[info exists env(TMPDIR)] ? $env(TMPDIR) : "/tmp"}]
foreach lib $sram_libs {
  set input [open $lib]
  set text [read $input]
  close $input
  if {[regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational;} text] != 1} {
    error "power split: $lib has not exactly one rising_edge arc"
  }
  set copy [file join $scratch power_split_[pid]_[file tail $lib]]
  set output [open $copy w]
  puts -nonewline $output $text
  close $output
  read_liberty $copy
  file delete $copy
}

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Wires at SS only; the other corners give leakage alone.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef -name slow_wires $spef
sta::set_path_divider /

# A library that a scene names but the session lacks is only a warning to the timer.
utl::teeStringBegin
foreach corner $corners {
  if {$corner eq "SS"} {
    define_scene $corner -liberty [concat $cell_libs($corner) $sram_names] -spef slow_wires
  } else {
    define_scene $corner -liberty [concat $cell_libs($corner) $sram_names]
  }
  set scene($corner) [sta::find_scene $corner]
}
set scene_log [utl::teeStringEnd]
if {[regexp -line {^\[WARNING STA-.*$} $scene_log warning]} {
  error "power split: $warning"
}

set_cmd_units -time ns -capacitance pF -resistance kOhm
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load -pin_load 0.005 [all_outputs]

# The activity file fills ::so::activity and sets it on every pin and port it names.
namespace eval ::so {}
source $activity

# Every driver must have its wires, the unread address bits aside, whose ports connect nothing.
sta::redirect_string_begin
report_parasitic_annotation -name slow_wires -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set listing 0
set bare {}
foreach line $annotation {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
    set listing [expr {$partial eq "" ? 1 : 2}]
    if {$partial ne "" && $count} {
      error "power split: $count drivers are partly annotated in $spef"
    }
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $listing != 1} continue
  set port [$block findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]]} {
    lappend bare $name
  }
}
if {!$listing} {
  error "power split: cannot read the parasitic annotation report"
}
if {[llength $bare]} {
  error "power split: [llength $bare] drivers have no wires in $spef, such as [lrange $bare 0 4]"
}

# Clock-tree buffers and inverters
set clock_cells {}
dict for {name info} [clock_tree_nets] {
  set driver [[$block findNet $name] getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[clock_cell_kind [$inst getMaster]] eq "buffer"} {
    dict set clock_cells [$inst getName] 1
  }
}

# Hold buffers on scan hops
# The same walk as the scan-crossing check: from each scan flop's SI back through buffers to the
# flop that drives it. Hold buffers behind a scan_in port reach no flop and count as functional there.
set scan_hold {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm SI]
  set cells {}
  set source ""
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {[string match SDF* [[$cell getMaster] getName]]} {
      set source $cell
      break
    }
    lappend cells $cell
    set iterm [$cell findITerm A]
    if {$iterm eq "NULL"} {
      error "power split: a scan path passes [$cell getName], which is not a buffer"
    }
  }
  if {$source eq ""} continue
  foreach cell $cells {
    if {[regexp {(^|/)hold[0-9]+$} [$cell getName]]} {
      dict set scan_hold [$cell getName] 1
    }
  }
}

proc group_of {inst} {
  global clock_cells scan_hold
  set master [$inst getMaster]
  set name [$inst getName]
  set cell [$master getName]
  if {[$master isBlock]} {
    if {![string match fakeram* $cell]} {
      error "power split: macro $name of $cell is not an SRAM"
    }
    return sram
  }
  if {[dict exists $clock_cells $name]} {
    return clock
  }
  if {[string match ICG* $cell]} {
    return gate
  }
  if {[clock_cell_kind $master] eq "sink"} {
    return register
  }
  # Hold buffers placed inside a module carry its path in front of their name.
  if {[regexp {(^|/)hold[0-9]+$} $name]} {
    return [expr {[dict exists $scan_hold $name] ? "hold_scan" : "hold_functional"}]
  }
  return logic
}

# Power of every instance
set groups {clock gate register hold_scan hold_functional sram logic}
array set label {
  clock "clock network" gate "clock gates" register registers hold_scan "hold, scan hops"
  hold_functional "hold, functional" sram SRAMs logic combinational
}
set fields {count area internal switching leakage_SS leakage_TT leakage_FF physical physical_area}
foreach group $groups {
  foreach field $fields {
    set sum($group,$field) 0
  }
}
set flavours {SL L R}
foreach flavour $flavours {
  foreach field {count leakage_SS leakage_TT leakage_FF} {
    set vt($flavour,$field) 0
  }
}
set unknown {}
set pins 0
set annotated 0
set sram_extra 0.0

# Groups, areas and activity, instance by instance
set powered {}
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  set master [$db_inst getMaster]
  set cell [$master getName]
  set group [group_of $db_inst]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr sum($group,count)
  set sum($group,area) [expr {$sum($group,area) + $cell_area}]

  if {[$inst liberty_cell] eq "NULL"} {
    if {[regexp {^(FILLER|TAPCELL)} $cell]} {
      incr sum($group,physical)
      set sum($group,physical_area) [expr {$sum($group,physical_area) + $cell_area}]
    } else {
      lappend unknown "[$db_inst getName] ($cell)"
    }
    continue
  }

  if {$group eq "sram"} {
    if {![dict exists $allowance $cell]} {
      error "power split: $limits gives no macro_mw for $cell"
    }
    set sram_extra [expr {$sram_extra + [dict get $allowance $cell] * 1e-3}]
    set flavour ""
  } else {
    foreach corner $corners {
      if {![dict exists $corner_cells($corner) $cell]} {
        error "power split: $cell has no view at $corner"
      }
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $cell -> flavour]} {
      error "power split: $cell is of no known flavour"
    }
    incr vt($flavour,count)
  }
  lappend powered $inst $group $flavour

  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} {
      incr annotated
    }
  }
}

if {[llength $unknown]} {
  error "power split: [llength $unknown] instances have no Liberty cell, such as [lrange $unknown 0 4]"
}

# The workload must reach as many pins as sign-off asks of it.
if {!$pins || $annotated < 0.95 * $pins} {
  error [format "power split: the activity in %s reaches %d of %d pins" $activity $annotated $pins]
}

# Power, one corner at a time
# Each change of scene makes the timer find every slew and activity again, about 20 s, so the
# corners go in turn and never alternate within the loop.
foreach corner $corners {
  foreach {inst group flavour} $powered {
    lassign [sta::instance_power $inst $scene($corner)] internal switching leakage
    if {$corner eq "SS"} {
      set sum($group,internal) [expr {$sum($group,internal) + $internal}]
      set sum($group,switching) [expr {$sum($group,switching) + $switching}]
    }
    set sum($group,leakage_$corner) [expr {$sum($group,leakage_$corner) + $leakage}]
    if {$flavour ne ""} {
      set vt($flavour,leakage_$corner) [expr {$vt($flavour,leakage_$corner) + $leakage}]
    }
  }
}

# Totals against the groups
proc group_total {field} {
  global groups sum
  set total 0
  foreach group $groups {
    set total [expr {$total + $sum($group,$field)}]
  }
  return $total
}
# The timer keeps its sums in single precision, and they come out about 0.003% off the sum of the instances.
proc check_total {what design groups} {
  if {abs($design - $groups) > 1e-4 * abs($design) + 1e-12} {
    error [format "power split: %s of the design %.6g W, of the groups %.6g W" $what $design $groups]
  }
}
if {[group_total count] != [llength [$block getInsts]]} {
  error "power split: the groups hold [group_total count] instances, the database [llength [$block getInsts]]"
}
lassign [sta::design_power $scene(SS)] design_internal design_switching design_leakage
check_total "internal power at SS" $design_internal [group_total internal]
check_total "switching power at SS" $design_switching [group_total switching]
foreach corner $corners {
  check_total "leakage at $corner" [lindex [sta::design_power $scene($corner)] 2] [group_total leakage_$corner]
}
set vt_count 0
foreach flavour $flavours {
  incr vt_count $vt($flavour,count)
}
set liberty_total [expr {[group_total internal] + [group_total switching] + [group_total leakage_SS]}]
set total [expr {$liberty_total + $sram_extra}]

# Report
proc mw {watts} {
  format %.3f [expr {$watts * 1e3}]
}
proc uw {watts} {
  format %.1f [expr {$watts * 1e6}]
}
set row "%-18s %9s %10s %10s %10s %10s %10s"
set lines {}
lappend lines "database $database"
lappend lines "parasitics $spef, at SS"
lappend lines [format "activity %s, %d of %d pins (%.1f%%)" $activity $annotated $pins [expr {100.0 * $annotated / $pins}]]
foreach corner $corners {
  lappend lines "$corner libraries [join [lmap lib $cell_libs($corner) {file tail $lib}] { }]"
}
lappend lines "SRAM views [join [lmap lib $sram_libs {file tail $lib}] { }], typical only, read at every corner"
lappend lines ""

lappend lines "Power at SS on the workload (mW)"
lappend lines [format $row group instances area_um2 switching internal leakage total]
foreach group $groups {
  set group_power [expr {$sum($group,switching) + $sum($group,internal) + $sum($group,leakage_SS)}]
  lappend lines [format $row $label($group) $sum($group,count) [format %.1f $sum($group,area)] \
    [mw $sum($group,switching)] [mw $sum($group,internal)] [mw $sum($group,leakage_SS)] [mw $group_power]]
}
lappend lines [format $row "Liberty total" [group_total count] [format %.1f [group_total area]] \
  [mw [group_total switching]] [mw [group_total internal]] [mw [group_total leakage_SS]] [mw $liberty_total]]
lappend lines [format $row "SRAM allowance" "" "" "" "" "" [mw $sram_extra]]
lappend lines [format $row total "" "" "" "" "" [mw $total]]
lappend lines [format "combinational holds %d taps and fillers (%.1f um2) without Liberty views" \
  $sum(logic,physical) $sum(logic,physical_area)]
set hold_count [expr {$sum(hold_scan,count) + $sum(hold_functional,count)}]
set hold_power 0.0
foreach group {hold_scan hold_functional} {
  set hold_power [expr {$hold_power + $sum($group,switching) + $sum($group,internal) + $sum($group,leakage_SS)}]
}
lappend lines [format "hold buffers %d, %s mW" $hold_count [mw $hold_power]]
lappend lines "SRAM allowance: macro_mw of $limits for each SRAM, as sign-off adds it"
lappend lines [format "the timer's design totals, within 0.01%% of the groups: internal %s, switching %s, leakage %s" \
  [mw $design_internal] [mw $design_switching] [mw $design_leakage]]
lappend lines ""

lappend lines "Leakage by corner (uW); the SRAMs keep their typical figure at every corner"
set row "%-18s %10s %10s %10s"
lappend lines [format $row group SS TT FF]
foreach group [concat $groups total] {
  if {$group eq "total"} {
    lappend lines [format $row total {*}[lmap corner $corners {uw [group_total leakage_$corner]}]]
  } else {
    lappend lines [format $row $label($group) {*}[lmap corner $corners {uw $sum($group,leakage_$corner)}]]
  }
}
lappend lines ""

lappend lines "Flavours of the standard cells, taps and fillers aside (leakage in uW)"
set row "%-8s %9s %7s %10s %10s %10s %8s"
lappend lines [format $row flavour instances share SS TT FF "SS share"]
foreach flavour $flavours name {SLVT LVT RVT} {
  lappend lines [format $row $name $vt($flavour,count) [format %.1f%% [expr {100.0 * $vt($flavour,count) / $vt_count}]] \
    [uw $vt($flavour,leakage_SS)] [uw $vt($flavour,leakage_TT)] [uw $vt($flavour,leakage_FF)] \
    [format %.1f%% [expr {100.0 * $vt($flavour,leakage_SS) / ($vt(SL,leakage_SS) + $vt(L,leakage_SS) + $vt(R,leakage_SS))}]]]
}
lappend lines ""
lappend lines [format "run time %d s" [expr {[clock seconds] - $started}]]

# Line by line, since one long puts has come out of OpenROAD with a few characters repeated.
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report [join $lines \n]
close $report
foreach line $lines {
  puts $line
}

puts [format "power split: %s mW at SS on the workload (%s from Liberty, %s SRAM allowance), leakage %s mW at SS, %s at TT, %s at FF, SLVT %.1f%% of %d cells" \
  [mw $total] [mw $liberty_total] [mw $sram_extra] [mw [group_total leakage_SS]] [mw [group_total leakage_TT]] \
  [mw [group_total leakage_FF]] [expr {100.0 * $vt(SL,count) / $vt_count}] $vt_count]
