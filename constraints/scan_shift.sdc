# Clock and port budgets of the scan shift modes (ps, fF)

# Shift clock
# test_mode holds every clock gate open and makes the control clock equal to clk, so one clock reaches every flop.
create_clock -name clk_scan -period 10000 [get_ports clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test inputs
# Shift mode holds the gates open and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Shift mode keeps every scan flop on its scan input.
set_case_analysis 1 [get_ports scan_en]

set reset_bound 4000
source constraints/environment.sdc

# Resets through to the outputs
# With the synchronizers bypassed, both reset ports reach the AXI valid outputs through the reset
# gating, a path from the tester back to the tester. The reset bound above would leave it a
# required time below zero once the output's 45% is taken off. It gets the same 60% of the period
# that an input's 40% leaves.
set_max_delay 6000 -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn}] -to [all_outputs]

# Port budgets, 40% in and 45% out, from the mean clock arrival
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival clk_scan]

set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {rst_n s_axi_aresetn}} {
    lappend inputs $port
  }
}
set_input_delay {*}$scan -max 4000 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 4500 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]
