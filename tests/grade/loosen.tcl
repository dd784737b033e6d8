# The grade set-up must refuse every value that loosens the kit, sign-off or the grade

set cases {
  cell_late        0.98   {below 1.0}
  cell_late        1.02   {would loosen the sign-off OCV}
  sram_late        1.05   {would loosen the sign-off OCV}
  net_late         1.00   {would loosen the sign-off OCV}
  aging            1.02   {would loosen the grade's aging}
  cell_early       1.02   {outside 0 to 1.0}
  sram_early       0.95   {would loosen the sign-off OCV}
  data_transition  400    {above the kit's 320 ps}
  data_transition  120    {above the grade's 100 ps}
  clock_transition 80     {above the grade's 60 ps}
  clock_transition fast   {not a number}
  clock_layers     M3-M7  {reaches below M5}
  clock_layers     M5-M9  {reaches above M7}
  clock_layers     M7-M5  {not a range}
}

# Each case in an interpreter of its own
proc read_grade {name value} {
  set session [interp create]
  if {$name ne ""} {
    $session eval [list set grade($name) $value]
  }
  set failed [catch {$session eval {source constraints/grade.tcl}} message]
  set values [expr {$failed ? {} : [$session eval {array get grade}]}]
  interp delete $session
  return [list $failed $message $values]
}

set faults 0

# Stock values and a tighter set are accepted
lassign [read_grade "" ""] failed message values
if {$failed} {
  puts "FAIL: the stock grade is refused: $message"
  incr faults
} elseif {[dict get $values cell_late_aged] != 1.092 || [dict get $values sram_late_aged] != 1.144} {
  puts "FAIL: aged derates [dict get $values cell_late_aged] and [dict get $values sram_late_aged], not 1.092 and 1.144"
  incr faults
} else {
  puts "accepted: stock grade, aged derates 1.092 and 1.144"
}
foreach {name value} {clock_transition 50 cell_late 1.06 clock_layers M6-M7} {
  lassign [read_grade $name $value] failed message
  if {$failed} {
    puts "FAIL: tighter $name $value is refused: $message"
    incr faults
  } else {
    puts "accepted: $name $value"
  }
}

# Every loosening value is refused with its reason
foreach {name value expected} $cases {
  lassign [read_grade $name $value] failed message
  if {!$failed} {
    puts "FAIL: $name $value is accepted"
    incr faults
  } elseif {[string first $expected $message] < 0} {
    puts "FAIL: $name $value is refused for another reason: $message"
    incr faults
  } else {
    puts "refused: $message"
  }
}

if {$faults} {
  puts "grade negative test: $faults faults"
  exit 1
}
puts "grade negative test: [expr {[llength $cases] / 3}] loosening values refused"
