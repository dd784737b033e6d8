# Clock arrival of every register on clk and of the three tree cells above it, in func_aged

source flow/kit.tcl
source flow/clock_nets.tcl
set_thread_count 4

set corner $env(CORNER)
if {$corner ni {slow fast}} {
  error "CORNER must be slow or fast, not $corner"
}
read_db $env(DATABASE)
if {$corner eq "slow"} {
  read_slow_corner
} else {
  read_fast_corner
}
set_estimate_rc
load_report_parasitics [file rootname $env(OUTPUT)].spef
set ::clock_tree_built 1
read_constraints constraints/func_aged.sdc
set_propagated_clock [all_clocks]

# One line a register: pin, late arrival, then cell, master, output arrival and output slew of
# the leaf driver, the tap and the second-level branch
set output [open $env(OUTPUT) w]
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[string match */u_macro/* [get_full_name $pin]] || ![llength $clocks] ||
      [get_full_name [lindex $clocks 0]] ne "clk"} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  set line [list [get_full_name $pin] $arrival]
  set iterm [sta::sta_to_db_pin $pin]
  for {set stage 0} {$stage < 3} {incr stage} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "[get_full_name $pin]: no driver $stage stages up"
    }
    set inst [$driver getInst]
    set driver_pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
    lappend line [$inst getName] [[$inst getMaster] getName] \
      [get_property $driver_pin arrival_max_rise] [get_property $driver_pin slew_max_rise]
    set iterm [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
  }
  puts $output $line
  incr count
}
close $output
puts "tap arrivals ($corner): $count registers written to $env(OUTPUT)"
