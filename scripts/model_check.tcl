# Liberty model of pea_tile against the tile's own timing, in OpenSTA
# SIDE=block times the netlist with parasitics and the mode's constraints and writes its figures, a
# wrapper around the tile and the wrapper's constraints. SIDE=model then times the wrapper with the
# model as the tile and compares the two.

source flow/kit.tcl
source scripts/boundary_timing.tcl

set side $env(SIDE)
set mode $env(MODE)
set corner $env(CORNER)
set work $env(WORK)
set figures_file $work/block_figures.tcl
set wrapper_file $work/wrapper.v
set wrapper_sdc $work/wrapper.sdc
file mkdir $work

if {$mode ni {func func_aged} || $corner ni {slow fast}} {
  error "MODE must be func or func_aged and CORNER slow or fast, not $mode and $corner"
}

if {$side eq "block"} {
  if {$corner eq "slow"} {
    read_slow_corner
  } else {
    read_fast_corner
  }
  read_verilog $env(NETLIST)
  link_design pea_tile
  sta::redirect_string_begin
  read_spef $env(SPEF)
  set log [sta::redirect_string_end]
  if {[regexp -line {^.*Warning.*$} $log warning]} {
    error "$env(SPEF): $warning"
  }

  # The model is written without the inputs' driving cell, and so is the block timed here.
  set sdc [copy_constraints constraints/$mode.sdc $work/constraints [list {^set_driving_cell .*$} {}]]
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set log [sta::redirect_string_end]
  if {$failed || [regexp {Warning|WARNING} $log]} {
    error "$sdc: [expr {$failed ? $message : $log}]"
  }
  set_propagated_clock [all_clocks]

  set figures [boundary_figures clk]
  set output [open $figures_file w]
  puts $output [list set block_figures $figures]
  close $output

  # Wrapper with the tile's ports, and its clock and loads
  set buses {}
  set directions {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set base $name
    set index ""
    regexp {^(.*)\[(\d+)\]$} $name -> base index
    dict set directions $base [get_property $port direction]
    if {$index ne ""} {
      dict lappend buses $base $index
    }
  }
  set declarations {}
  set connections {}
  dict for {base direction} $directions {
    set range ""
    if {[dict exists $buses $base]} {
      set indices [dict get $buses $base]
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    lappend declarations "  [expr {$direction eq "input" ? "input" : "output"}] $range$base;"
    lappend connections "    .$base\($base\)"
  }
  set output [open $wrapper_file w]
  puts $output "module pea_tile_wrapper ([join [dict keys $directions] {, }]);"
  puts $output [join $declarations \n]
  puts $output "  pea_tile u_tile ("
  puts $output [join $connections ",\n"]
  puts $output "  );"
  puts $output "endmodule"
  close $output

  set output [open $wrapper_sdc w]
  puts $output "create_clock -name clk -period 1000 \[get_ports clk\]"
  puts $output "set_propagated_clock \[all_clocks\]"
  foreach port [all_outputs] {
    set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
    puts $output "set_load [format %.4f $load] \[get_ports {[get_full_name $port]}\]"
  }
  close $output
  puts "model check: block side of $mode at $corner written to $work"
  exit
}

if {$side ne "model"} {
  error "SIDE must be block or model, not $side"
}

# Model side
# The model relates every port to clk at the tile's clock pin, so the wrapper needs that clock only.
# It is propagated, because with an ideal clock OpenSTA takes the tile's insertion delay (the
# model's clock tree path) off every arc.
set model $env(MODEL)
set tolerance $env(TOLERANCE_PS)
source $figures_file
read_liberty $model
read_verilog $wrapper_file
link_design pea_tile_wrapper
read_sdc $wrapper_sdc
set model_figures [boundary_figures clk]

# Outputs are compared on their latest arrival at SS and their earliest at FF, which is what the
# model gives at that corner.
set output_figure [expr {$corner eq "slow" ? "late" : "early"}]
set rows {}
set faults {}
dict for {port figures} $block_figures {
  dict for {figure edges} $figures {
    if {$figure ni [list setup hold $output_figure]} continue
    set model_figure [expr {$figure in {setup hold} ? $figure : "late"}]
    dict for {edge value} $edges {
      if {![dict exists $model_figures $port $model_figure $edge]} {
        lappend faults "$port $figure $edge has no arc in the model"
        continue
      }
      set modelled [dict get $model_figures $port $model_figure $edge]
      lappend rows [list [expr {abs($modelled - $value)}] $port $figure $edge $value $modelled]
    }
  }
}
dict for {port figures} $model_figures {
  foreach figure {setup hold late} {
    if {![dict exists $figures $figure]} continue
    set block_figure [expr {$figure eq "late" ? $output_figure : $figure}]
    foreach edge [dict keys [dict get $figures $figure]] {
      if {![dict exists $block_figures $port $block_figure $edge]} {
        lappend faults "$port $figure $edge is in the model but not timed in the block"
      }
    }
  }
}
if {![llength $rows]} {
  error "model check: nothing compared for $model"
}

set rows [lsort -real -decreasing -index 0 $rows]
set over {}
foreach row $rows {
  if {[lindex $row 0] > $tolerance} {
    lappend over $row
  }
}

set report_file $work/model_check.rpt
set report [open $report_file w]
puts $report "model $model"
puts $report "block mode $mode, corner $corner, tolerance $tolerance ps"
puts $report ""
puts $report [format "%-22s %-6s %-5s %10s %10s %10s" port figure edge "block ps" "model ps" "diff ps"]
foreach row [lrange $rows 0 29] {
  lassign $row difference port figure edge value modelled
  puts $report [format "%-22s %-6s %-5s %10.1f %10.1f %10.1f" $port $figure $edge $value $modelled [expr {$modelled - $value}]]
}
puts $report ""
puts $report "figures compared: [llength $rows], over the tolerance: [llength $over]"
foreach fault $faults {
  puts $report "fault: $fault"
}
close $report

lassign [lindex $rows 0] worst port figure edge
set summary [format "%d figures, worst difference %.2f ps (%s %s %s)" [llength $rows] $worst $port $figure $edge]
if {[llength $over] || [llength $faults]} {
  error "model check [file tail $model]: $summary, [llength $over] over $tolerance ps, [llength $faults] missing, see $report_file"
}
puts "model check [file tail $model]: $summary, within $tolerance ps, PASS"
