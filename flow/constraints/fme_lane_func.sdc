# Times in ps, capacitance in fF.
source /opt/signoff/sdc.tcl

# SPEED GRADE
# The 1.2 GHz grade's constraints set fme_grade ahead of this file.
if {![info exists ::fme_grade]} {
    set ::fme_grade {core_period 943 command 400 source 430 result 450}
}

# CORE CLOCK
set period [dict get $::fme_grade core_period]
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
# Functional mode holds scan_en low. The layout flow sets FME_SCAN_EN_FREE and leaves it
# free, so that the shift paths between scan flops get their hold repair.
if {![info exists ::env(FME_SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
# Block views are written with FME_NO_PORT_DRIVERS set, because a driving cell on the
# clock port would be counted into every arc of the view.
if {![info exists ::env(FME_NO_PORT_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORTS
# Every lane port has 60% of the period outside the lane, counted from the mean clock
# arrival at the lane's registers.
set outside [at_mean_arrival core_clk]
set budget [expr {0.6 * $period}]
set inputs [delete_from_list [all_inputs -no_clocks] [get_ports scan_en]]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
