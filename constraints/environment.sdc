# Drivers, loads, transition limits, derates and asynchronous inputs, shared by every mode

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Automotive grade
source constraints/grade.tcl

set_max_transition $grade(data_transition) [current_design]
set_max_transition -clock_path $grade(clock_transition) [all_clocks]

# Derates
set cell_late [expr {$aged ? $grade(cell_late_aged) : $grade(cell_late)}]
set sram_late [expr {$aged ? $grade(sram_late_aged) : $grade(sram_late)}]
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -early $grade(cell_early)
set_timing_derate -cell_delay -late $cell_late
set_timing_derate -net_delay -early $grade(net_early)
set_timing_derate -net_delay -late $grade(net_late)
set_timing_derate -cell_delay -early $grade(sram_early) $sram_cells
set_timing_derate -cell_delay -late $sram_late $sram_cells

# Asynchronous resets
# rst_n and s_axi_aresetn are asynchronous at the port and enter two-flop synchronizers on clk.
# The bound keeps the wire to the first stage short, and hold has no meaning for an asynchronous edge.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn}]
# Asynchronous input: no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]
