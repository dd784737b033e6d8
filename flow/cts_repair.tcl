# pea_tile timing repair after the clock tree: setup at SS, hold at SS and FF

source flow/kit.tcl
set_thread_count 8

read_db build/flow/cts.odb

# Corners
# Hold is repaired at both corners in one session. The SRAMs have one typical view, which serves both.
read_two_corners
set_dont_use $dont_use_cells
set_estimate_rc
estimate_parasitics -placement

# Constraints with the built tree
# Port delays now count from the mean arrival at the registers. The aged mode is the one repaired:
# its late derate on capture clocks makes its hold checks a superset of the fresh mode's.
set ::clock_tree_built 1
read_constraints constraints/func_aged.sdc
set_propagated_clock [all_clocks]

report_corner_slacks "after tree"

# Electrical repair on the new tree's loads
repair_design -slew_margin 25 -cap_margin 20
report_corner_slacks "after electrical repair"

# Setup
# Global routing read 25 to 40 ps worse than this estimate, and it repairs nothing itself.
repair_timing -setup -setup_margin 20 -repair_tns 100
report_corner_slacks "after setup repair"

# Hold, fresh and aged, at SS and FF
# A margin of 15 ps covers the difference between estimated and extracted wires.
repair_timing -hold -hold_margin 15 -allow_setup_violations
report_corner_slacks "after hold repair"

# Hold on the scan hops
# A check that the repair above covered the scan inputs: it runs again with scan_en high, which
# times exactly those hops. Their hold checks do not depend on scan_en in the kit's views, and in
# the first run of the scripted tree this pass found nothing left to repair.
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin 15 -allow_setup_violations
report_corner_slacks "after scan hold repair"
set_case_analysis 0 [get_ports scan_en]

# Slew of the hold buffers' nets
# Hold buffers are small cells, and some land on the long window-feed nets. A first pass without
# this step left 603 pins over 100 ps at SS after routing, most of them there.
repair_design -slew_margin 25 -cap_margin 20
report_corner_slacks "after second electrical repair"

# Legal placement
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_corner_slacks "placed"
report_placed_timing build/flow/reports/cts_repair_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -digits 1 \
  > build/flow/reports/cts_repair_hold_fast.rpt
report_check_types -max_slew -max_capacitance -violators -digits 1 > build/flow/reports/cts_repair_drv.rpt

write_db build/flow/cts_repair.odb
