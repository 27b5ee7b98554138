# Times in ps, capacitance in fF.
source /opt/signoff/sdc.tcl

# CORE CLOCK
set period 10000
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so their delays take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# SCAN ENABLE
# Shift mode holds scan_en high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORTS
# Shift mode keeps the functional budget of 60% of the period outside the lane.
set outside [at_mean_arrival core_clk]
set budget [expr {0.6 * $period}]
set inputs [delete_from_list [all_inputs -no_clocks] [get_ports scan_en]]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
