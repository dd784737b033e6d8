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

# Scan chains in clock-tree order
source flow/scan_order.tcl
estimate_parasitics -placement
report_corner_slacks "after scan order"

# Electrical repair on the new tree's loads
repair_design -slew_margin 25 -cap_margin 20
report_corner_slacks "after electrical repair"

# Setup
# Global routing read 25 to 40 ps worse than this estimate, and it repairs nothing itself.
repair_timing -setup -setup_margin 20 -repair_tns 100
report_corner_slacks "after setup repair"

# Hold, fresh and aged, at SS and FF
# The platform bars the HB delay cells with every other xp cell. They are let in for hold alone,
# since one gives the delay of several small buffers.
unset_dont_use [get_lib_cells */HB*xp67_*]

# The AXI inputs also get the minimum input delay that the shift modes count, from the mean arrival
# over all registers (see the ECO), so that their hold is repaired before routing.
source /opt/signoff/sdc.tcl
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready
                           s_axi_araddr* s_axi_arvalid s_axi_rready}]
set_input_delay {*}[at_mean_arrival clk] -min 0 -add_delay $axi_inputs

# Functional paths first, with the scan inputs left to the pass below. The release 1.1 run lost
# 7 ps of FF hold from here to the routed database, so a 10 ps margin leaves the ECO little to do.
set scan_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SI"]
set_false_path -hold -to $scan_inputs
repair_timing -hold -hold_margin 10 -allow_setup_violations
report_corner_slacks "after hold repair"
unset_path_exceptions -hold -to $scan_inputs

# Hold on the scan hops
# Timed with scan_en high. In clock-tree order most hops stay within one leaf net, where the
# estimate misses little, so their margin is 5 ps, and the routed ECO repairs what routing takes.
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin 5 -allow_setup_violations
report_corner_slacks "after scan hold repair"
set_case_analysis 0 [get_ports scan_en]

# Slew of the hold buffers' nets
# Hold buffers are small cells, and some land on the long window-feed nets. A first pass without
# this step left 603 pins over 100 ps at SS after routing, most of them there. Its resizing takes
# a few picoseconds off some hold paths, which a last pass gives back.
repair_design -slew_margin 25 -cap_margin 20
report_corner_slacks "after second electrical repair"
repair_timing -hold -hold_margin 5 -allow_setup_violations
report_corner_slacks "after last hold repair"
set_dont_use [get_lib_cells */HB*xp67_*]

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
