# PLACED TIMING
# Setup at the slow corner and hold at the fast one, on placement parasitics and ideal
# clocks.
source $::env(SCRIPTS_DIR)/load.tcl
# Placement repair writes no SDC of its own, so it takes the placement's.
set sdc $::env(REPORT_STAGE).sdc
if {![file exists $::env(RESULTS_DIR)/$sdc]} {
    set sdc 3_place.sdc
}
load_design $::env(REPORT_STAGE).odb $sdc
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_timing.rpt

report_worst_slack -max
report_tns
report_worst_slack -min

report_checks -corner slow -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap input_pins fanout} -format full_clock_expanded > $report
report_checks -corner fast -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "report: $report"
