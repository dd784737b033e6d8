# Automotive grade on top of the ASAP7 kit and the sign-off OCV

# Bounds
# A value may be set tighter than its bound, never looser. The kit's Liberty allows 320 ps on every
# standard-cell pin (default_max_transition). Sign-off wants 5% OCV on cells and nets and 10% on the
# SRAMs, whose views are typical only. Signals route on M1 to M7, and M8 and M9 carry power alone.
array set grade_bound {
  kit_transition   320
  cell_early       0.95
  cell_late        1.05
  net_early        0.95
  net_late         1.05
  sram_early       0.90
  sram_late        1.10
  aging            1.04
  data_transition  100
  clock_transition 60
  clock_layers     M5-M7
}

# Grade values
# A session or an integration script can tighten one by setting grade(NAME) before this file is read.
foreach name {cell_early cell_late net_early net_late sram_early sram_late aging
              data_transition clock_transition clock_layers} {
  if {![info exists grade($name)]} {
    set grade($name) $grade_bound($name)
  }
}

foreach name {cell_early cell_late net_early net_late sram_early sram_late aging data_transition clock_transition} {
  if {![string is double -strict $grade($name)]} {
    error "grade: $name $grade($name) is not a number"
  }
}

# Derates
foreach name {cell_late net_late sram_late aging} {
  if {$grade($name) < 1.0} {
    error "grade: $name $grade($name) is below 1.0 and would speed up late delays"
  }
  if {$grade($name) < $grade_bound($name)} {
    set loosened [expr {$name eq "aging" ? "the grade's aging" : "the sign-off OCV"}]
    error "grade: $name $grade($name) is below $grade_bound($name) and would loosen $loosened"
  }
}
foreach name {cell_early net_early sram_early} {
  if {$grade($name) <= 0.0 || $grade($name) > 1.0} {
    error "grade: $name $grade($name) is outside 0 to 1.0 and would slow down early delays"
  }
  if {$grade($name) > $grade_bound($name)} {
    error "grade: $name $grade($name) is above $grade_bound($name) and would loosen the sign-off OCV"
  }
}

# Aging
# The aged modes (func_aged, shift_aged) multiply the late derate of every cell by the aging factor,
# clock cells included, so a capture clock arrives later and hold is judged aged as well as fresh.
# They do so at every corner. At FF only hold is judged, and there the aging reaches nothing but the
# capture clock, so it only makes hold harder. Nets do not age.
# The products are rounded up to 0.01% to drop the floating-point excess, which gives exactly 1.092
# on cells and 1.144 on the SRAMs.
set grade(cell_late_aged) [expr {ceil($grade(cell_late) * $grade(aging) * 1e4 - 1e-6) / 1e4}]
set grade(sram_late_aged) [expr {ceil($grade(sram_late) * $grade(aging) * 1e4 - 1e-6) / 1e4}]

# Transition limits (ps)
foreach name {data_transition clock_transition} {
  if {$grade($name) <= 0} {
    error "grade: $name $grade($name) is not a positive time"
  }
  if {$grade($name) > $grade_bound(kit_transition)} {
    error "grade: $name $grade($name) ps is above the kit's $grade_bound(kit_transition) ps"
  }
  if {$grade($name) > $grade_bound($name)} {
    error "grade: $name $grade($name) ps is above the grade's $grade_bound($name) ps"
  }
}

# Clock layers
# Clock nets above the leaf level route only in this range. The leaf nets take any signal layer.
if {![regexp {^M(\d)-M(\d)$} $grade(clock_layers) -> bottom top] || $bottom > $top} {
  error "grade: clock_layers $grade(clock_layers) is not a range such as M5-M7"
}
regexp {^M(\d)-M(\d)$} $grade_bound(clock_layers) -> bound_bottom bound_top
if {$bottom < $bound_bottom} {
  error "grade: clock_layers $grade(clock_layers) reaches below M$bound_bottom"
}
if {$top > $bound_top} {
  error "grade: clock_layers $grade(clock_layers) reaches above M$bound_top, and M8 and M9 carry power only"
}
