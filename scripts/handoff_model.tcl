# Liberty model of pea_tile for one mode at one corner, in a session of its own

source flow/kit.tcl
source scripts/boundary_timing.tcl

set database [expr {[info exists env(DATABASE)] ? $env(DATABASE) : "build/flow/final.odb"}]
set spef $env(SPEF)
set mode $env(MODE)
set corner $env(CORNER)
set output_file $env(OUTPUT)
set work $env(WORK)

if {$mode ni {func func_aged}} {
  error "MODE must be func or func_aged, not $mode"
}
set corner_names {slow ss fast ff}
if {![dict exists $corner_names $corner]} {
  error "CORNER must be slow or fast, not $corner"
}
set library_name pea_tile_${mode}_[dict get $corner_names $corner]

# One corner a session, because with several loaded the writer gives every view the slow corner's
# clock-to-output.
read_db $database
if {$corner eq "slow"} {
  read_slow_corner
} else {
  read_fast_corner
}

# A net of the parasitics that the database lacks would only be warned about.
utl::teeStringBegin
read_spef $spef
set log [utl::teeStringEnd]
if {[regexp -line {^.*WARNING.*$} $log warning]} {
  error "$spef: $warning"
}

# Constraints
# write_timing_model counts the clock port's driving cell into every arc, so the copy has none.
# It also drops every arc whose clock is defined on an inner pin, which would leave the AXI port
# and irq without timing. The copy therefore makes clk_ctrl a virtual clock, so that clk reaches
# the control registers through the clock gate, and the control ports are modelled against clk
# with the same latencies.
set sdc [copy_constraints constraints/$mode.sdc $work/constraints [list \
  {^set_driving_cell .*$} {} \
  {^create_generated_clock -name clk_ctrl .*$} {create_clock -name clk_ctrl -period 2000} \
  {\[at_mean_arrival clk_ctrl\]} {{-clock clk_ctrl}}]]
read_constraints $sdc
set_propagated_clock [get_clocks clk]

# Boundary figures with the mode's derates, and without them as the model writer sees the design
set derated [boundary_figures clk]
unset_timing_derate
set nominal [boundary_figures clk]

write_timing_model -library_name $library_name -cell_name pea_tile $work/written.lib

# Derates into the model
# The asynchronous resets lose their arcs. Their paths end at the reset bound of the constraints,
# which the writer turns into a setup arc against clk that has no meaning for an asynchronous input.
# The writer leaves derates out, which would give the aged and fresh views the same figures and
# make both optimistic by the OCV inside the tile. Every setup and hold value is replaced by the
# derated figure, after a check that the writer's own value agrees with the nominal one. Each
# clock-to-output table moves so that it gives the derated figure at the constraints' load, which
# OpenSTA adds to the pin's own capacitance. The writer's table can miss the nominal figure
# there by several ps, as it follows only the first arc of the driving cell, so the shift is taken
# from the table itself. At the fast corner the tables take the earliest arrival, because that
# view serves hold.
set output_figure [expr {$corner eq "slow" ? "late" : "early"}]
set loads {}
foreach port [all_outputs] {
  dict set loads [get_full_name $port] [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
}

# Linear in load, as OpenSTA reads a one-axis table, and extended beyond its ends
proc table_value {index values load} {
  set last [expr {[llength $index] - 1}]
  set upper 1
  while {$upper < $last && [lindex $index $upper] < $load} {
    incr upper
  }
  set x0 [lindex $index $upper-1]
  set x1 [lindex $index $upper]
  set y0 [lindex $values $upper-1]
  set y1 [lindex $values $upper]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}
set input [open $work/written.lib]
set lines [split [read $input] \n]
close $input

set port ""
set related ""
set kind ""
set table ""
set replaced 0
set dropped 0
set depth 0
set faults {}
set rewritten {}
foreach line $lines {
  if {$depth} {
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    continue
  }
  if {[regexp {^\s*timing\(\)} $line] && [dict exists $derated $port bounded] &&
      ![dict exists $derated $port setup] && ![dict exists $derated $port hold]} {
    set depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    incr dropped
    continue
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> port]} {
    set kind ""
    set pin_capacitance 0.0
  } elseif {[regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+)\s*;} $line -> pin_capacitance]} {
  } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> index]} {
    set index [lmap value [split $index ,] {string trim $value}]
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set kind ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> kind]} {
  } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
  } elseif {[regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail]} {
    set edge [expr {[string match rise* $table] || $table eq "cell_rise" ? "rise" : "fall"}]
    if {$kind in {setup_rising hold_rising} && $related eq "clk"} {
      set figure [expr {$kind eq "setup_rising" ? "setup" : "hold"}]
      if {![dict exists $derated $port $figure $edge]} {
        lappend faults "$port $figure $edge has an arc but no timed path"
      } else {
        set written [string trim $values]
        if {abs($written - [dict get $nominal $port $figure $edge]) > 0.5} {
          lappend faults "$port $figure $edge written as $written ps against [dict get $nominal $port $figure $edge] ps"
        }
        set line "$head[format %.5f [dict get $derated $port $figure $edge]]$tail"
        dict set derated $port $figure $edge used
        incr replaced
      }
    } elseif {$kind eq "rising_edge" && $related eq "clk" && $table in {cell_rise cell_fall}} {
      if {![dict exists $derated $port $output_figure $edge]} {
        lappend faults "$port $edge has a clock-to-output arc but no timed path"
      } else {
        set values [lmap value [split $values ,] {string trim $value}]
        set load [expr {[dict get $loads $port] + $pin_capacitance}]
        set shift [expr {[dict get $derated $port $output_figure $edge] - [table_value $index $values $load]}]
        set moved [lmap value $values {format %.5f [expr {$value + $shift}]}]
        set line "$head[join $moved ,]$tail"
        dict set derated $port $output_figure $edge used
        incr replaced
      }
    }
  } elseif {[regexp {^(\s*comment\s*:\s*)""} $line -> head]} {
    set line "$head\"pea_tile, mode $mode, [dict get $corner_names $corner] corner, derates included; generated by scripts/handoff_model.tcl\";"
  }
  lappend rewritten $line
}

# Every timed figure must have found its arc
dict for {port figures} $derated {
  dict for {figure edges} $figures {
    if {$figure ni [list setup hold $output_figure]} continue
    dict for {edge value} $edges {
      if {$value ne "used"} {
        lappend faults "$port $figure $edge is timed but has no arc in the model"
      }
    }
  }
}
if {[llength $faults]} {
  error "$library_name: [llength $faults] faults, such as [join [lrange $faults 0 4] {; }]"
}

file mkdir [file dirname $output_file]
set output [open $output_file w]
puts -nonewline $output [join $rewritten \n]
close $output
puts "wrote $output_file ($library_name, $replaced tables with derates, arcs of $dropped reset timing groups left out)"
