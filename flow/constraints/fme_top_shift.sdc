# Times in ps, capacitance in fF.
source /opt/signoff/sdc.tcl

# CORE CLOCK
set core_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# FABRIC CLOCK
set fabric_period 10000
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 38 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# CLOCK CROSSINGS
# The clocks stay asynchronous in shift mode. Every path between them ends at a synchronizer's first
# stage (FIFO Gray pointers, reset crossings) or at a FIFO entry that the synchronized
# pointers qualify, so each is bounded by the core period and has no hold check.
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
# Shift mode holds scan_en high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# RESETS
# Both resets are asserted asynchronously and released through the reset synchronizers,
# so each pin is bounded by its own period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# The fabric reset pin has the same treatment against its own period.
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports fabric_rst_n]

# FUNCTIONAL PORTS
# Shift mode gives every functional port 60% of its clock's period outside.
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]
set core_inputs [get_ports {cmd_valid cmd_data* src_valid src_data* res_ready}]
set core_outputs [get_ports {cmd_ready src_ready res_valid res_data*}]
set_input_delay {*}$core_outside -max [expr {0.6 * $core_period}] $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max [expr {0.6 * $core_period}] $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set fabric_inputs [get_ports {ref_tvalid ref_tdata* ref_tlast}]
set_input_delay {*}$fabric_outside -max [expr {0.6 * $fabric_period}] $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max [expr {0.6 * $fabric_period}] [get_ports ref_tready]
set_output_delay {*}$fabric_outside -min 0 [get_ports ref_tready]

# SCAN PORTS
# Chains 38 and 39 run on the fabric clock and the others on the core clock.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 38} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set fabric_scan_in [get_ports {scan_in[38] scan_in[39]}]
set fabric_scan_out [get_ports {scan_out[38] scan_out[39]}]
set_input_delay {*}$core_outside -max [expr {0.6 * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.6 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max [expr {0.6 * $fabric_period}] $fabric_scan_in
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_in
set_output_delay {*}$fabric_outside -max [expr {0.6 * $fabric_period}] $fabric_scan_out
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_out
