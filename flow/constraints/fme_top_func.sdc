# Times in ps, capacitance in fF.
source /opt/signoff/sdc.tcl

# SPEED GRADE
# The 1.2 GHz grade's constraints set fme_grade ahead of this file: the core period and
# the outside budgets of the command, source and result ports.
if {![info exists ::fme_grade]} {
    set ::fme_grade {core_period 943 command 400 source 430 result 450}
}

# CORE CLOCK
set core_period [dict get $::fme_grade core_period]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# FABRIC CLOCK
set fabric_period 1250
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 38 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# CLOCK CROSSINGS
# The clocks are asynchronous. Every path between them ends at a synchronizer's first
# stage (FIFO Gray pointers, reset crossings) or reads a FIFO entry. The core side reads
# an entry only after the synchronized write pointer has passed it, except while a
# fabric reset clears the entries, and a window holding a beat read then is flushed
# before the dispatcher can take it. Each path is bounded by the core period and has no
# hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The same bound and hold cut apply from the core side into the fabric side.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so their delays take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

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

# RESETS
# Both resets are asserted asynchronously and released through the reset synchronizers,
# so neither pin has a hold check. Both are bounded by the core period. For the fabric
# reset this is tighter than its own period on purpose: a FIFO entry that it clears can
# be read at the first core edge after the clear, and the core side's synchronizer must
# take the reset by the next core edge for the window writer's two-edge offer to hold
# that window back.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports fabric_rst_n]

# COMMAND INTERFACE
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max [dict get $::fme_grade command] [get_ports {cmd_valid cmd_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {cmd_valid cmd_data*}]
set_output_delay {*}$core_outside -max [dict get $::fme_grade command] [get_ports cmd_ready]
set_output_delay {*}$core_outside -min 0 [get_ports cmd_ready]

# SOURCE INTERFACE
set_input_delay {*}$core_outside -max [dict get $::fme_grade source] [get_ports {src_valid src_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {src_valid src_data*}]
set_output_delay {*}$core_outside -max [dict get $::fme_grade source] [get_ports src_ready]
set_output_delay {*}$core_outside -min 0 [get_ports src_ready]

# REFERENCE STREAM
set fabric_outside [at_mean_arrival fabric_clk]
set_input_delay {*}$fabric_outside -max 560 [get_ports {ref_tvalid ref_tdata* ref_tlast}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {ref_tvalid ref_tdata* ref_tlast}]
set_output_delay {*}$fabric_outside -max 560 [get_ports ref_tready]
set_output_delay {*}$fabric_outside -min 0 [get_ports ref_tready]

# RESULT INTERFACE
set_input_delay {*}$core_outside -max [dict get $::fme_grade result] [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]
set_output_delay {*}$core_outside -max [dict get $::fme_grade result] [get_ports {res_valid res_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {res_valid res_data*}]

# SCAN PORTS
# Chains 38 and 39 run on the fabric clock and the others on the core clock. Functional
# mode holds scan_en low, so the scan ports carry no data there and keep only a light
# budget of 10% of their clock's period outside.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 38} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set fabric_scan_in [get_ports {scan_in[38] scan_in[39]}]
set fabric_scan_out [get_ports {scan_out[38] scan_out[39]}]
set_input_delay {*}$core_outside -max [expr {0.1 * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.1 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max [expr {0.1 * $fabric_period}] $fabric_scan_in
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_in
set_output_delay {*}$fabric_outside -max [expr {0.1 * $fabric_period}] $fabric_scan_out
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_out
