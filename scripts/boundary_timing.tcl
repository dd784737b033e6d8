# Boundary timing of pea_tile as a block model gives it, shared by the model writer and its check

# Run-time copy of a mode's constraints
# Every file that the mode sources from constraints/ is copied too. Each edit is a pattern and its
# replacement, and must match in some file of the copy, so that a changed constraint file stops
# the copy rather than passing through unedited.
proc copy_constraints {sdc folder edits} {
  file mkdir $folder
  set matches [lrepeat [expr {[llength $edits] / 2}] 0]
  set pending [list $sdc]
  while {[llength $pending]} {
    set file [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set input [open $file]
    set text [read $input]
    close $input
    foreach {line name} [regexp -all -inline -line {^\s*source\s+constraints/(\S+)} $text] {
      lappend pending constraints/$name
    }
    set text [regsub -all -line {^(\s*source\s+)constraints/} $text "\\1$folder/"]
    set index 0
    foreach {pattern replacement} $edits {
      set count [regsub -all -line $pattern $text $replacement text]
      lset matches $index [expr {[lindex $matches $index] + $count}]
      incr index
    }
    set output [open $folder/[file tail $file] w]
    puts -nonewline $output $text
    close $output
  }
  foreach {pattern replacement} $edits count $matches {
    if {!$count} {
      error "copy of $sdc: nothing matches '$pattern'"
    }
  }
  return $folder/[file tail $sdc]
}

proc to_ps {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# Setup and hold at each input and clock-to-output at each output, in ps
# Every port is timed against the clock at the tile's clock pin, as a model relates it: inputs are
# launched there at 0 ps and outputs are captured with no output delay. The figures are those of
# write_timing_model: at an input, data arrival less capture clock latency plus the register's
# setup (setup) or capture latency less data arrival plus its hold (hold); at an output, the latest
# (late) and earliest (early) arrival after the clock edge. Control ports are related to clk too,
# because an input delay on clk_ctrl would start from that clock's edge at the clock gate, after
# its source latency. Arrivals are taken from the path itself, since a path end adds the cycle
# between launch and capture edges (1000 ps from clk into clk_ctrl registers). Derates and loads are
# the session's. The result is a dict port -> figure -> {rise value fall value}. An input whose
# paths end at a set_max_delay bound (the asynchronous resets) is marked bounded instead.
proc boundary_figures {clock} {
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  foreach other [all_clocks] {
    unset_input_delay -clock $other $inputs
    unset_output_delay -clock $other $outputs
  }
  set input_names {}
  foreach port $inputs {
    dict set input_names [get_full_name $port] 1
  }
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs

  set figures {}
  set through {}
  foreach port $inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach end [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 1 \
                     -endpoint_path_count 1] {
        if {[$end is_output_delay]} {
          lappend through $name
          continue
        }
        if {[$end is_path_delay]} {
          dict set figures $name bounded $edge 1
          continue
        }
        set arrival [[$end path] arrival]
        set latency [$end target_clk_delay]
        set margin [$end margin]
        if {[$end min_max] eq "max"} {
          set figure setup
          set value [to_ps [expr {$arrival - $latency + $margin}]]
        } else {
          set figure hold
          set value [to_ps [expr {$latency - $arrival + $margin}]]
        }
        if {![dict exists $figures $name $figure $edge] || $value > [dict get $figures $name $figure $edge]} {
          dict set figures $name $figure $edge $value
        }
      }
    }
  }

  foreach port $outputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach end [find_timing_paths -${edge}_to $port -path_delay min_max -group_path_count 1 \
                     -endpoint_path_count 1] {
        set start [get_full_name [[[$end path] start_path] pin]]
        if {[dict exists $input_names $start]} {
          lappend through $start
          continue
        }
        set value [to_ps [[$end path] arrival]]
        if {[$end min_max] eq "max"} {
          set figure late
          set keep [expr {![dict exists $figures $name $figure $edge] || $value > [dict get $figures $name $figure $edge]}]
        } else {
          set figure early
          set keep [expr {![dict exists $figures $name $figure $edge] || $value < [dict get $figures $name $figure $edge]}]
        }
        if {$keep} {
          dict set figures $name $figure $edge $value
        }
      }
    }
  }

  # A path from an input straight to an output would need a combinational arc, which neither
  # the model writer's set-up here nor the check covers.
  if {[llength $through]} {
    error "boundary timing: inputs reach outputs without a register, such as [lindex [lsort -unique $through] 0]"
  }
  return $figures
}
