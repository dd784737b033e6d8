# Router violations in the regions of the clock reroute, with every wire in place

# The router's check runs in a session of its own for each database: in the session of the reroute
# it would reuse the router's view, in which the held wires were detached. DATABASE: the database
# to check. REGIONS: the list that the reroute wrote. TAG: before or after, for the report names.
# BEFORE: with TAG after, the counts that the check wrote before; the check stops where a region
# counts more violations after than before.

source flow/kit.tcl
source flow/via_keepouts.tcl
source constraints/grade.tcl
set_thread_count 14

set tag $env(TAG)
set regions {}
set file [open $env(REGIONS)]
while {[gets $file line] >= 0} {
  if {[llength $line] != 5} {
    error "clock reroute check: unreadable line in $env(REGIONS): $line"
  }
  lappend regions $line
}
close $file
if {![llength $regions]} {
  puts "clock reroute check ($tag): no net was routed again"
  exit
}

set before {}
if {$tag eq "after"} {
  set file [open $env(BEFORE)]
  while {[gets $file line] >= 0} {
    if {![regexp {^clock reroute check \(before\): (\S+) (\d+) violations} $line -> name count]} {
      error "clock reroute check: unreadable line in $env(BEFORE): $line"
    }
    dict set before $name $count
  }
  close $file
}

read_db $env(DATABASE)
set_routing_layers -signal M2-M7 -clock $grade(clock_layers)
set keepouts [add_via_keepouts]
set failures 0
foreach line $regions {
  set name [lindex $line 0]
  set report build/flow/reports/clock_reroute_${name}_$tag.rpt
  file delete $report
  drt::check_drc -box [lrange $line 1 4] -output_file $report
  if {![file exists $report]} {
    error "clock reroute check: the router wrote no $report"
  }
  set count [report_markers $report]
  puts "clock reroute check ($tag): $name $count violations in its region"
  if {$tag eq "after"} {
    if {![dict exists $before $name]} {
      error "clock reroute check: no count before for $name"
    }
    if {$count > [dict get $before $name]} {
      puts "clock reroute check: $name has [dict get $before $name] violations in its region before and $count after"
      incr failures
    }
  }
}
remove_via_keepouts $keepouts
if {$failures} {
  error "clock reroute check: $failures regions with more violations after the reroute"
}
