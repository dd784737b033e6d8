# pea_tile floorplan: outline, macro field, placement regions, pins and taps

source flow/kit.tcl
set_thread_count 8

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog build/flow/results/1_synth.v
link_design pea_tile

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value grid} {
  return [format %.3f [expr {round($value / $grid) * $grid}]]
}

proc area_um2 {inst} {
  global dbu
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Cell and macro areas of the synthesized netlist
set cell_area 0.0
set macro_area 0.0
set bank_macros {}
set coef_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [area_um2 $inst]}]
    continue
  }
  set macro_area [expr {$macro_area + [area_um2 $inst]}]
  switch [$master getName] {
    fakeram_256x64  { lappend bank_macros $inst }
    fakeram7_256x32 { lappend coef_macros $inst }
    default         { error "unexpected macro [$inst getName] ([$master getName])" }
  }
}
if {[llength $bank_macros] != 9 || [llength $coef_macros] != 1} {
  error "expected nine 256x64 banks and one 256x32 bank, found [llength $bank_macros] and [llength $coef_macros]"
}

# Outline
# Fixed at RTL freeze from the frozen netlist at 50% utilization: 259.2 x 129.6 um, 2:1, a multiple of
# 2.16 um tall so that the 0.27 um rows and the 0.048 um M4 tracks land on the core edges. A later
# netlist must still fit it between 47% and 53%.
set die_width 259.200
set die_height 129.600
set margin 2.16
set core_x0 $margin
set core_y0 $margin
set core_x1 [format %.3f [expr {$die_width - $margin}]]
set core_y1 [format %.3f [expr {$die_height - $margin}]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$utilization < 0.47 || $utilization > 0.53} {
  error [format "cells and macros fill %.1f%% of the fixed core, outside 47%% to 53%%" [expr {100 * $utilization}]]
}
puts [format "floorplan utilization %.1f%%" [expr {100 * $utilization}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# Macro field
# Strip banks in name order, the ROI bank last: five in the north row, four in the south row.
# Neighbours face each other across a shared pin channel (MY has its pins east, R0 west),
# so a row reads MY | channel | R0 MY | channel | R0 MY | channel from the west edge.
set strip_banks {}
set roi_banks {}
foreach inst [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $bank_macros] {
  if {[string match *roi* [$inst getName]]} {
    lappend roi_banks $inst
  } else {
    lappend strip_banks $inst
  }
}
set bank_macros [concat $strip_banks $roi_banks]

set bank_master [[lindex $bank_macros 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set channel [snap 10.0 0.054]
set halo 2.0

set band_y0 [expr {$core_y0 + $bank_height}]
set band_y1 [expr {$core_y1 - $bank_height}]
if {$band_y1 - $band_y0 < 20.0} {
  error "core height [format %.1f $core_height] um leaves no band between the macro rows"
}

foreach {row count y} [list north 5 $band_y1 south 4 $core_y0] {
  for {set k 0} {$k < $count} {incr k} {
    set inst [lindex $bank_macros [expr {$row eq "north" ? $k : 5 + $k}]]
    set x [expr {$core_x0 + $k * $bank_width + (($k + 1) / 2) * $channel}]
    set orient [expr {$k % 2 ? "R0" : "MY"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  }
}
set field_x1 [expr {$core_x0 + 5 * $bank_width + 3 * $channel}]
set south_row_x1 [expr {$core_x0 + 4 * $bank_width + 2 * $channel}]

# Coefficient bank
# Just east of the field at mid-height, mirrored so that its pins face the array.
set coef_inst [lindex $coef_macros 0]
set coef_width [expr {double([[$coef_inst getMaster] getWidth]) / $dbu}]
set coef_height [expr {double([[$coef_inst getMaster] getHeight]) / $dbu}]
set coef_y [expr {$core_y0 + ($core_height - $coef_height) / 2}]
place_macro -macro_name [$coef_inst getName] -location [list $field_x1 $coef_y] -orientation MY
set coef_x1 [expr {$field_x1 + $coef_width}]

foreach inst [concat $bank_macros $coef_macros] {
  $inst setPlacementStatus FIRM
}
check_macros

# Placement regions
# The array takes the full core height east of the coefficient bank's pin channel, the east band
# holds the drain, match tree and output registers, and the control units sit south of the
# coefficient bank, next to their pins. Each band is sized from its own cells.
proc unit_cells {prefixes} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach prefix $prefixes {
      if {[string match $prefix/* [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc cells_area {insts} {
  set total 0.0
  foreach inst $insts {
    set total [expr {$total + [area_um2 $inst]}]
  }
  return $total
}

set array_cells [unit_cells u_array]
set east_cells [unit_cells {u_drain u_match_tree}]
set control_cells [unit_cells {u_sequencer u_ctrl_regs u_clock_reset}]
foreach {name cells} [list array $array_cells east $east_cells control $control_cells] {
  if {![llength $cells]} {
    error "placement region $name found no cells"
  }
}

set band_density 0.45
set east_width [snap [expr {max(20.0, [cells_area $east_cells] / ($band_density * $core_height))}] 0.054]
set east_x0 [expr {$core_x1 - $east_width}]
set array_x0 [snap [expr {$coef_x1 + 6.0}] 0.054]
set array_width [expr {$east_x0 - $array_x0}]
set array_density [expr {[cells_area $array_cells] / ($array_width * $core_height)}]
if {$array_density > 0.60} {
  error "array region is [format %.0f [expr {100 * $array_density}]]% full before repair"
}
set control_y1 [snap [expr {$coef_y - $halo}] 0.27]
set control_box [list [expr {$south_row_x1 + $halo}] $core_y0 $array_x0 $control_y1]
set control_density [expr {[cells_area $control_cells] / (([lindex $control_box 2] - [lindex $control_box 0]) * ($control_y1 - $core_y0))}]

proc make_region {name box cells} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
}
make_region array [list $array_x0 $core_y0 $east_x0 $core_y1] $array_cells
make_region east [list $east_x0 $core_y0 $core_x1 $core_y1] $east_cells
make_region control $control_box $control_cells

# Pins
# West: M4 and M6 in turn, centred on the band between the macro rows. East: the whole edge in
# res_data order, row 0 at the north. South: M5 and M7, AXI and resets under the control band,
# clk under the centre of the array, scan under the array. No signal pins on the north edge.
proc bus_sorted {pattern} {
  global block
  set names {}
  foreach term [$block getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend names [$term getName]
    }
  }
  return [lsort -dictionary $names]
}

proc place_row {names side start pitch layers} {
  global die_width die_height
  set index 0
  foreach name $names {
    set offset [expr {$start + $index * $pitch}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $side {
      west  { set location [list 0 $offset] }
      east  { set location [list $die_width $offset] }
      south { set location [list $offset 0] }
    }
    set width [expr {$layer in {M6 M7} ? 0.032 : 0.024}]
    set size [expr {$side eq "south" ? [list $width 0.5] : [list 0.5 $width]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

set west_pins [concat pix_valid pix_roi pix_ready [bus_sorted pix_data*]]
set west_pitch 0.288
set west_start [expr {($band_y0 + $band_y1) / 2 + ([llength $west_pins] - 1) * $west_pitch / 2}]
place_row $west_pins west $west_start -$west_pitch {M4 M6}

set east_pins [concat [bus_sorted res_data*] res_valid match_valid match_none [bus_sorted match_sum*] [bus_sorted match_pos*]]
set east_pitch [expr {($core_height - 2.0) / [llength $east_pins]}]
place_row $east_pins east [expr {$core_y1 - 1.0 - $east_pitch / 2}] -$east_pitch {M4 M6}

set south_pitch 0.384
set control_pins [concat [bus_sorted s_axi_aw*] [bus_sorted s_axi_w*] [bus_sorted s_axi_b*] \
  [bus_sorted s_axi_ar*] [bus_sorted s_axi_r*] irq s_axi_aresetn rst_n ctrl_phase]
set control_centre [expr {([lindex $control_box 0] + [lindex $control_box 2]) / 2}]
place_row $control_pins south [expr {$control_centre - ([llength $control_pins] - 1) * $south_pitch / 2}] $south_pitch {M5 M7}

set clock_x [expr {($array_x0 + $east_x0) / 2}]
place_row clk south $clock_x $south_pitch M5

set scan_pins {scan_en test_mode}
foreach in [bus_sorted scan_in*] out [bus_sorted scan_out*] {
  lappend scan_pins $in $out
}
place_row $scan_pins south [expr {$clock_x + 4.0}] $south_pitch {M5 M7}

set unplaced {}
foreach term [$block getBTerms] {
  set pins [$term getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced]} {
  error "pins without a place: $unplaced"
}

# Taps and end caps
# Rows stop 2 um short of every macro. A tap every 25 um keeps each cell well within 30 um of one.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Floorplan record
file mkdir build/flow/reports
set report [open build/flow/reports/floorplan.rpt w]
puts $report [format "die_um             %.3f x %.3f" $die_width $die_height]
puts $report [format "core_um            %.3f x %.3f" $core_width $core_height]
puts $report [format "cell_area_um2      %.1f" $cell_area]
puts $report [format "macro_area_um2     %.1f" $macro_area]
puts $report [format "utilization        %.3f" $utilization]
puts $report [format "field_x1_um        %.3f" $field_x1]
puts $report [format "array_band_um      %.3f to %.3f (%.1f wide, density %.2f)" $array_x0 $east_x0 $array_width $array_density]
puts $report [format "east_band_um       %.3f to %.3f (%.1f wide)" $east_x0 $core_x1 $east_width]
puts $report [format "control_band_um    %s (density %.2f)" $control_box $control_density]
puts $report [format "clock_pin_x_um     %.3f" $clock_x]
close $report
puts [read [open build/flow/reports/floorplan.rpt]]

write_db build/flow/floorplan.odb
